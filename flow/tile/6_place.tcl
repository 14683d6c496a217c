# Tile repair and detailed placement

source [file join [file dirname [info script]] session.tcl]
stage_begin 6_place

load_stage 5_scan_stitch

# Put a buffer on every port that switches, which sign-off requires wherever a port meets logic
buffer_ports -inputs -outputs

# Hold the spare flops from repair, where the level has them, once a chain's end has its port buffer
if {[info exists spare_islands]} {
    hold_spare_flops 1
}

# Repair slew, capacitance and fanout, then legalize. The case analysis that holds
# scan_en low makes its tree a constant, whose slew the repair does not see while
# sign-off's timer does, so the repair runs with scan_en free, as behind the tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each clock with ideal edges at the slow corner
set reports $build/reports
foreach clock {clk axi_clk} {
    set paths [find_timing_paths -path_delay max -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst inf
    set total 0.0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts [format "placed %s: WNS %.1f ps, TNS %.1f ps, %d endpoints" $clock $worst $total [llength $paths]]
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 5 \
        -fields {fanout capacitance slew} -digits 1 > $reports/6_place_$clock.txt
}
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_place_hold.txt
report_design_area

save_stage 6_place
write_verilog -remove_cells $tap_master $build/6_place.v
stage_end
