# Tile top level, revision B
include = ["signoff/tile.limits.toml", "signoff/tile_shared.toml", "signoff/tile_900mhz.toml"]
design = "designs/tile_b.json"

[files]
synth = "build/tile_b/synth.v"
def = "build/tile_b/final.def"
gds = "build/tile_b/final.gds"

# The cluster of revision B, hardened
[[macro]]
name = "cluster"
lef = "build/cluster_b/views/cluster.lef"
gds = "build/cluster_b/final.gds"
lib = { slow = "build/cluster_b/views/cluster_ss.lib", typical = "build/cluster_b/views/cluster_tt.lib", fast = "build/cluster_b/views/cluster_ff.lib" }

# Both changes on the routed base tile: ports, pins, outline, macros and every base cell's place stay
[frozen]
start = "build/tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The 33 base cells that change 1 removes: the old next-state logic of the sequencer's
# issue registers, which the change replaces whole and which then drives nothing
except = [
  "_11701_", "_11702_", "_11703_", "_11704_", "_11705_", "_11706_", "_11707_", "_11708_",
  "_11710_", "_11711_", "_11712_", "_11713_", "_14958_", "_14959_", "_14960_", "_14961_",
  "_14962_", "_14963_", "_14964_", "_14965_", "_14966_", "_14967_", "_14968_", "_14969_",
  "_14970_", "_14971_", "_14972_", "_14973_", "_14974_", "_14975_", "_14976_", "_14977_",
  "load_slew14171",
]
reason = "revision B is two engineering changes on the routed base tile; the listed cells are the sequencer's replaced next-state logic, swept by change 1"

# At most 2% of the base top's 18,637 cells added or moved, by both changes together
[[goal]]
figure = "cells_added"
max = 372

[[goal]]
figure = "cells_moved"
max = 372
