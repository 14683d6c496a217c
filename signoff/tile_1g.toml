# Tile top level, 1.0 GHz grade of revision A
include = ["signoff/tile_1g.limits.toml", "signoff/tile_shared.toml", "signoff/tile_1ghz.toml"]
design = "designs/tile_1g.json"

[files]
synth = "build/tile_1g/synth.v"
def = "build/tile_1g/final.def"
gds = "build/tile_1g/final.gds"

# The grade's routed cluster, hardened; its own whole run must pass for the levels check
[[macro]]
name = "cluster"
lef = "build/cluster_1g/views/cluster.lef"
gds = "build/cluster_1g/final.gds"
lib = { slow = "build/cluster_1g/views/cluster_ss.lib", typical = "build/cluster_1g/views/cluster_tt.lib", fast = "build/cluster_1g/views/cluster_ff.lib" }
