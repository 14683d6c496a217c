# Cluster sign-off settings shared by both revisions of both speed grades; each grade's
# modes and functional port budgets are in cluster_900mhz.toml and cluster_1ghz.toml

# The tester drives and samples the tile on the slow shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"

# Ports reserved for the planned engineering changes
[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare_in is reserved for the engineering changes and unread in this revision"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare_out is reserved for the engineering changes and tied low in this revision"
