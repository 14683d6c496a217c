# Cluster global placement

source flow/common/open.tcl
source flow/cluster/settings.tcl
open_stage 3_scan_swap
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fix the spare cell islands, where the level has them
if {[info exists spare_islands]} {
  place_spare_islands $spare_islands
}

# Place for timing; the scan inputs stay open until the chains are stitched
global_placement -timing_driven -density $place_density

# Report
estimate_parasitics -placement
report_wns
report_tns
save_stage 4_global_place
