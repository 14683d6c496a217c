# Tile top level
include = ["signoff/tile.limits.toml", "signoff/tile_shared.toml", "signoff/tile_900mhz.toml"]
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# The routed cluster, hardened; its own whole run must pass for the levels check
[[macro]]
name = "cluster"
lef = "build/cluster/views/cluster.lef"
gds = "build/cluster/final.gds"
lib = { slow = "build/cluster/views/cluster_ss.lib", typical = "build/cluster/views/cluster_tt.lib", fast = "build/cluster/views/cluster_ff.lib" }
