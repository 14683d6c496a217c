# Tile sign-off settings of the 900 MHz grade, both revisions

[[mode]]
name = "func"
sdc = ["constraints/tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile.shift.sdc"]

# Scan ports in functional mode: scan_in held to the control inputs' budget,
# scan_out used only in shift mode and given a token budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[power]
# Each cluster counts with its own power on its workload at TT, 54.3 mW.
macro_mw.cluster = 54.3
