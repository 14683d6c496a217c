# Tile sign-off settings of the 1.0 GHz grade, both revisions

[[mode]]
name = "func"
sdc = ["constraints/tile_1g.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_1g.shift.sdc"]

# Scan ports in functional mode: scan_in held to the control inputs' budget,
# scan_out used only in shift mode and given a token budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[power]
# Each cluster counts with its own power on its workload at TT: 60.6 mW in the grade's
# cluster sign-off with the spare cells (54.3 mW at 900 MHz).
macro_mw.cluster = 60.6
