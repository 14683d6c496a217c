# Cluster partition
include = ["signoff/cluster.limits.toml", "signoff/cluster_shared.toml", "signoff/cluster_900mhz.toml"]
design = "designs/cluster.json"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"
