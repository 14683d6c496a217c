# Cluster partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 22,000 cells
cells = 44000

[limits]
# Share of the 3% static drop that falls inside the cluster
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

# Outline at RTL freeze: 195.48 x 113.40 um, from 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22170

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]
