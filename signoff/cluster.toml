# Cluster partition
include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/6_place.def"

[[mode]]
name = "func"
sdc = ["constraints/cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster.shift.sdc"]

# Port budgets, from the top's registers across the tile
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# result_out also passes the top's 96-to-1 network select
[[timing.port]]
name = "result_out*"
output_ns = [0.0, 0.7]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"
