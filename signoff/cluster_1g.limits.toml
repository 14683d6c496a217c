# Cluster partition, 1.0 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 22,000 cells
cells = 44000

[limits]
# Share of the 3% static drop that falls inside the cluster, shared again for the grade
# from revision A's 0.39% of 1.0% in the cluster and 1.95% of 2.0% at the tile
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

# The SRAM's 4 mW at 900 MHz, scaled to the grade's clock
[power]
macro_mw.fakeram_256x128 = 4.44

# Revision A's outline: the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 22170

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]
