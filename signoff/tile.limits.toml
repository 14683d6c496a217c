# Tile top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 14,000 cells of the top level
cells = 28000

[limits]
# Share of the 3% static drop from the feed points to the cluster pins and top cells
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Chip-level controls on the core clock
[[timing.port]]
name = "step_sync"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_phase"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Links to the adjacent tiles
[[timing.port]]
name = "link_in*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_out*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on the divided clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: LUT4 evaluations per core cycle
[[goal]]
figure = "bench_lut_evals_per_cycle"
min = 64

# Outline at RTL freeze: a 407.43 um square around the 2x2 cluster array
[[goal]]
figure = "die_area_um2"
max = 166010
