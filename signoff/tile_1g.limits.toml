# Tile top level, 1.0 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 14,000 cells of the top level
cells = 28000

[limits]
# Share of the 3% static drop from the feed points to the cluster pins and top cells,
# shared again for the grade: the cluster keeps 0.6%
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# The SRAM's 4 mW at 900 MHz, scaled to the grade's clock
[power]
macro_mw.fakeram_256x128 = 4.44

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Chip-level controls on the core clock, at the same share of the period
[[timing.port]]
name = "step_sync"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_phase"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Links to the adjacent tiles, which run the same grade
[[timing.port]]
name = "link_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on the divided clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: LUT4 evaluations per core cycle
[[goal]]
figure = "bench_lut_evals_per_cycle"
min = 64

# Revision A's outline: the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 166010
