# Tile top level
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/6_place.def"

[[mode]]
name = "func"
sdc = ["constraints/tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "cluster"
lef = "build/cluster/views/cluster.lef"
lib = { slow = "build/cluster/views/cluster_ss.lib", typical = "build/cluster/views/cluster_tt.lib", fast = "build/cluster/views/cluster_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous chip resets, each synchronized in its own domain"

# Scan ports in functional mode: scan_in held to the control inputs' budget,
# scan_out used only in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# The tester drives and samples every port on the slow shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
