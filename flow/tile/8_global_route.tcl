# Tile global route

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/clock_taps.tcl
open_layout 7_cts
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route signals and clocks on M2 to M7, under the mesh
global_route -verbose -congestion_report_file $out_dir/reports/8_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack 8_global_route_first

# Hold the AXI outputs to their margin for the repair
set_output_delay {*}[at_mean_arrival axi_clk] -min -$axi_output_hold_margin [get_ports $axi_output_ports]

# Repair on routed estimates, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/8_congestion_incremental.rpt
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_corner_slack 8_global_route
count_hold_buffers 8_global_route $schedule_master
report_macro_hold $schedule_master 8_global_route
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $out_dir/reports/8_global_route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out_dir/reports/8_global_route_hold.txt
report_design_area
save_layout 8_global_route
