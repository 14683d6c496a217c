# Tile top level, revision D of the 1.0 GHz grade
include = ["signoff/tile_1g.limits.toml", "signoff/tile_shared.toml", "signoff/tile_1ghz.toml"]
design = "designs/tile_d_1g.json"

[files]
synth = "build/tile_d_1g/synth.v"
def = "build/tile_d_1g/final.def"
gds = "build/tile_d_1g/final.gds"

# The grade's cluster of revision B, hardened
[[macro]]
name = "cluster"
lef = "build/cluster_b_1g/views/cluster.lef"
gds = "build/cluster_b_1g/final.gds"
lib = { slow = "build/cluster_b_1g/views/cluster_ss.lib", typical = "build/cluster_b_1g/views/cluster_tt.lib", fast = "build/cluster_b_1g/views/cluster_ff.lib" }

# A metal-only change on revision C's routed tile, on release 1.2's base: the same cells in
# the same places, fill and taps too, with only spare cells' pins and the changed nets'
# wires new
[frozen]
start = "build/tile_c_1g/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "revision D is a metal-only change on the grade's routed revision C"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
