# Cluster constraints, scan shift mode, 1.0 GHz grade
# The shift clock stays at 10 ns and the tester's budgets at 4 ns, so the grade's shift
# mode is the base's.
source [file join [file dirname [info script]] cluster.shift.sdc]
