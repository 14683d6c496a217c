# Fill and detailed route of either level

source flow/$::env(LEVEL)/settings.tcl
source flow/common/corners.tcl
open_stage 8_global_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows first, so that the router sees every cell
filler_placement $fill_cells
global_connect
check_placement -verbose

# Make this session's guides, then route in detail
global_route
detailed_route -output_drc $out_dir/reports/9_route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

save_stage 9_detail_route
