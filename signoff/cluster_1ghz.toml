# Cluster sign-off settings of the 1.0 GHz grade, both revisions

[[mode]]
name = "func"
sdc = ["constraints/cluster_1g.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_1g.shift.sdc"]

# Port budgets of the 1.0 GHz grade, from revision A's top paths at SS (the
# specification's timing budgets). The first entry that matches a port binds.
# result_out also passes the top's 96-to-1 network select
[[timing.port]]
name = "result_out*"
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "load_read"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "load_write"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.66]
