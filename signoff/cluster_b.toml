# Cluster partition, revision B
include = ["signoff/cluster.limits.toml", "signoff/cluster_shared.toml", "signoff/cluster_900mhz.toml"]
design = "designs/cluster_b.json"

[files]
synth = "build/cluster_b/synth.v"
def = "build/cluster_b/final.def"
gds = "build/cluster_b/final.gds"

# The change on the routed base cluster: ports, pins, outline and every base cell's place stay
[frozen]
start = "build/cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "revision B is an engineering change on the routed base cluster"

# At most 2% of the base's 25,918 cells added or moved
[[goal]]
figure = "cells_added"
max = 518

[[goal]]
figure = "cells_moved"
max = 518
