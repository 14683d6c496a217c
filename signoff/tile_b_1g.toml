# Tile top level, revision B of the 1.0 GHz grade
include = ["signoff/tile_1g.limits.toml", "signoff/tile_shared.toml", "signoff/tile_1ghz.toml"]
design = "designs/tile_b_1g.json"

[files]
synth = "build/tile_b_1g/synth.v"
def = "build/tile_b_1g/final.def"
gds = "build/tile_b_1g/final.gds"

# The grade's cluster of revision B, hardened
[[macro]]
name = "cluster"
lef = "build/cluster_b_1g/views/cluster.lef"
gds = "build/cluster_b_1g/final.gds"
lib = { slow = "build/cluster_b_1g/views/cluster_ss.lib", typical = "build/cluster_b_1g/views/cluster_tt.lib", fast = "build/cluster_b_1g/views/cluster_ff.lib" }

# Both changes on the grade's routed tile: ports, pins, outline, macros and every base cell's place stay
[frozen]
start = "build/tile_1g/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The 34 base cells that change 1 removes: the old next-state logic of the sequencer's
# issue registers, which the change replaces whole and which then drives nothing. The change
# finds them by query (build/tile_b1_1g/reports/eco.txt lists them as removed).
except = [
  "_11711_", "_11713_", "_14958_", "_14961_", "_14964_", "_14967_", "_14970_", "_14973_",
  "_14976_", "_14977_", "_14960_", "_14963_", "_14966_", "_14969_", "_14972_", "_14975_",
  "load_slew13778", "_11712_", "_14974_", "_11710_", "_14971_", "_11708_", "_14968_", "load_slew8885",
  "_11701_", "_11707_", "_14965_", "_11706_", "_14962_", "_11704_", "_11705_", "_14959_",
  "_11702_", "_11703_",
]
reason = "revision B is two engineering changes on the grade's routed tile; the listed cells are the sequencer's replaced next-state logic, swept by change 1"

# At most 2% of the grade's base top, 17,837 cells, added or moved, by both changes together
[[goal]]
figure = "cells_added"
max = 356

[[goal]]
figure = "cells_moved"
max = 356
