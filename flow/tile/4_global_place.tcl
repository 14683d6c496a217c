# Tile global placement

source [file join [file dirname [info script]] session.tcl]
stage_begin 4_global_place

load_stage 3_scan_swap

# Fix the spare cell islands, where the level has them
if {[info exists spare_islands]} {
    place_spare_islands $spare_islands
}

# Place the top's cells in the band and the channels; the scan inputs stay open until the stitch
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Report
estimate_parasitics -placement
report_wns
report_tns

save_stage 4_global_place
stage_end
