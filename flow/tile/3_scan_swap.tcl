# Tile scan swap

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]
stage_begin 3_scan_swap

load_stage 2_power_grid

# Swap the top's own flops; the clusters come with their scan flops inside
swap_scan_flops scan_en
global_connect

save_stage 3_scan_swap
stage_end
