# Cluster partition, 1.0 GHz grade of revision A
include = ["signoff/cluster_1g.limits.toml", "signoff/cluster_shared.toml", "signoff/cluster_1ghz.toml"]
design = "designs/cluster_1g.json"

[files]
synth = "build/cluster_1g/synth.v"
def = "build/cluster_1g/final.def"
gds = "build/cluster_1g/final.gds"
