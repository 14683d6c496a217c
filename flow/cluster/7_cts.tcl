# Cluster clock tree

source flow/cluster/settings.tcl
source flow/common/corners.tcl
source flow/common/clock_taps.tcl
open_stage 6_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock net, so that the tree is built for the registers alone
set sram_clock_pins [detach_macro_clocks $macro_master $macro_clock_pin]

# Take the spare flops, where the level has them, off the clock until the tree is built
if {[info exists spare_islands]} {
  hold_spare_flops 0
  set spare_flops [detach_spare_flops]
}

# Build the tree; CTS_ARGS may add the tree builder's own options
set tool_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$tool_args
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Hang the SRAMs on the tree ahead of their launching registers
attach_macro_clocks $sram_clock_pins $macro_clock_lead $macro_clock_pace $macro_clock_step $macro_clock_buffer
estimate_parasitics -placement
level_after_tree

# Give the spare flops leaves of their own on the clock root
if {[info exists spare_islands]} {
  attach_spare_flops $spare_flops [[[ord::get_db_block] findBTerm clk] getNet] \
    [expr {[mean_register_latency] - $spare_clock_lead}] $macro_clock_pace $spare_clock_delay $spare_clock_reach $spare_clock_buffer
  hold_spare_flops 1
}

# Time against the built tree: the port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corner_slack 7_cts_tree
report_macro_hold $macro_master 7_cts_tree
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "direction == input"]
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $sram_inputs -group_path_count 3 > $out_dir/reports/7_cts_tree_sram_hold_$corner.txt
}

# Repair setup and hold at SS and FF
repair_and_legalize $cts_setup_margin $cts_hold_margin
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage 7_cts
report_clock_latency > $out_dir/reports/7_cts_latency.txt
save_stage 7_cts
