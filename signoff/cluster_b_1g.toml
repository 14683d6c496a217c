# Cluster partition, revision B of the 1.0 GHz grade
include = ["signoff/cluster_1g.limits.toml", "signoff/cluster_shared.toml", "signoff/cluster_1ghz.toml"]
design = "designs/cluster_b_1g.json"

[files]
synth = "build/cluster_b_1g/synth.v"
def = "build/cluster_b_1g/final.def"
gds = "build/cluster_b_1g/final.gds"

# The change on the grade's routed cluster: ports, pins, outline and every base cell's place stay
[frozen]
start = "build/cluster_1g/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "revision B is an engineering change on the routed cluster of the grade"

# At most 2% of the grade's base cluster, 27,635 cells, added or moved
[[goal]]
figure = "cells_added"
max = 552

[[goal]]
figure = "cells_moved"
max = 552
