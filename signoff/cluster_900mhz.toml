# Cluster sign-off settings of the 900 MHz grade, both revisions

[[mode]]
name = "func"
sdc = ["constraints/cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster.shift.sdc"]

# Port budgets, from the top's registers across the tile. The first entry that
# matches a port binds, so result_out comes before the catch-all.
# result_out also passes the top's 96-to-1 network select
[[timing.port]]
name = "result_out*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
