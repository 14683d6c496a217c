# Global route of either level, with repair on routed estimates

source flow/$::env(LEVEL)/settings.tcl
source flow/common/corners.tcl
source flow/common/clock_taps.tcl
open_stage 7_cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the level's signal layers and fail on overflow
global_route -verbose -congestion_report_file $out_dir/reports/8_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack 8_global_route_first

# The level's own margins for the repair
level_repair_constraints

# Repair on routed estimates, then route the changes
global_route -start_incremental
repair_and_legalize $route_setup_margin $route_hold_margin
global_route -end_incremental -congestion_report_file $out_dir/reports/8_congestion_incremental.rpt
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_stage 8_global_route
save_stage 8_global_route
