# Cluster repair and detailed placement

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/cluster/settings.tcl
open_stage 5_scan_stitch
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer on every port, which sign-off requires wherever a port meets logic
buffer_ports -inputs -outputs

# Hold the spare flops from repair, where the level has them, once a chain's end has its port buffer
if {[info exists spare_islands]} {
  hold_spare_flops 1
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at SS ahead of the tree, with room for the clock skew and the wires to come,
# after what the level holds from repair
estimate_parasitics -placement
level_before_repair
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# Report at SS with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $out_dir/reports/6_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/reports/6_place_hold.txt
report_wns
report_tns
report_design_area

save_stage 6_place
write_verilog -remove_cells $tap_master $out_dir/6_place.v
