# Worst setup slack at SS by class of path, the closure record's table for a speed grade
#
# LEVEL cluster or tile reads one level's database (ODB) with its constraints (SDC) and the
# extracted SPEF when one is given, or the placement estimate when not; CLOCK_TREE = 1 times
# the built tree. LEVEL flat reads both routed levels as scripts/flat_load.tcl does. Each
# class prints one line, "path class: NAME SLACK START END", into REPORT too; a class whose
# objects are not found fails the run, since an empty class would read as no path.

set level $::env(LEVEL)
set flat_check "path classes"
if {$level eq "flat"} {
    source [file join [file dirname [info script]] flat_load.tcl]
} else {
    source flow/common/open.tcl
    source flow/$level/settings.tcl
    read_db $::env(ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
    read_constraints
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
}

# Objects of a class, which must exist
proc found {kind pattern} {
    set objects [get_$kind -quiet $pattern]
    if {![llength $objects]} {
        puts "path classes: FAIL no $kind match $pattern"
        exit 1
    }
    return $objects
}
proc registers {pattern} {
    return [found cells $pattern]
}
proc macros {prefix} {
    set cells [get_cells -quiet -filter "ref_name == fakeram_256x128" ${prefix}*]
    if {![llength $cells]} {
        puts "path classes: FAIL no SRAM under '$prefix'"
        exit 1
    }
    return $cells
}
proc clusters_in {} { found pins {u_cluster_*/lane_in* u_cluster_*/fetch_* u_cluster_*/load_a* u_cluster_*/load_w* u_cluster_*/load_s* u_cluster_*/load_read u_cluster_*/rst} }

# Classes: name, then the -from, -through and -to objects (an empty entry leaves that out)
set classes {}
switch $level {
    cluster {
        lappend classes \
            [list "forwarding loop" [registers results*] {} [registers results*]] \
            [list "stack read" [registers *u_stack*entry*] {} [registers results*]] \
            [list "instruction SRAM read" [macros ""] {} {}] \
            [list "into the SRAMs" {} {} [get_pins -of_objects [macros ""] -filter "direction == input"]] \
            [list "result_out" {} {} [found ports result_out*]] \
            [list "other outputs" {} {} [found ports {load_rdata* load_done load_error}]] \
            [list "inputs fetch_valid, fetch_step" [found ports {fetch_valid fetch_step*}] {} {}] \
            [list "inputs lane_in" [found ports lane_in*] {} {}] \
            [list "inputs load_read, load_write" [found ports {load_read load_write}] {} {}] \
            [list "inputs load_addr, load_wdata, load_strobe" [found ports {load_addr* load_wdata* load_strobe*}] {} {}] \
            [list "inputs rst" [found ports rst] {} {}] \
            [list "scan enable" [found ports scan_en] {} {}] \
            [list "all" {} {} {}]
    }
    tile {
        lappend classes \
            [list "cluster result_out to the network" {} [found pins u_cluster_*/result_out*] {}] \
            [list "into the clusters" {} {} [clusters_in]] \
            [list "schedule SRAM read" [macros ""] {} {}] \
            [list "into the schedule SRAMs" {} {} [get_pins -of_objects [macros ""] -filter "direction == input"]] \
            [list "links in" [found ports link_in*] {} {}] \
            [list "links out" {} {} [found ports link_out*]] \
            [list "AXI ports" [found ports {axi_aw* axi_w* axi_ar* axi_bready axi_rready}] {} {}] \
            [list "AXI outputs" {} {} [found ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]] \
            [list "sequencer" [registers u_sequencer.*] {} {}] \
            [list "access engine" {} {} [registers u_core_access.*]] \
            [list "all" {} {} {}]
    }
    flat {
        lappend classes \
            [list "forwarding loop" [registers u_cluster_*/results*] {} [registers u_cluster_*/results*]] \
            [list "stack read" [registers u_cluster_*/*u_stack*entry*] {} [registers u_cluster_*/results*]] \
            [list "north clusters to the band" [registers {u_cluster_2/* u_cluster_3/*}] [found pins {u_cluster_2/result_out* u_cluster_3/result_out* u_cluster_2/load_* u_cluster_3/load_*}] {}] \
            [list "band to the north clusters" {} [clusters_in] [registers {u_cluster_2/* u_cluster_3/*}]] \
            [list "south clusters to the band" [registers {u_cluster_0/* u_cluster_1/*}] [found pins {u_cluster_0/result_out* u_cluster_1/result_out* u_cluster_0/load_* u_cluster_1/load_*}] {}] \
            [list "links out" {} {} [found ports link_out*]] \
            [list "links in" [found ports link_in*] {} {}] \
            [list "AXI ports" [found ports {axi_aw* axi_w* axi_ar* axi_bready axi_rready}] {} {}] \
            [list "all" {} {} {}]
    }
    default {
        puts "path classes: FAIL unknown level $level"
        exit 1
    }
}

set report [open $::env(REPORT) w]
foreach class $classes {
    lassign $class name from through to
    set args {}
    if {[llength $from]} { lappend args -from $from }
    if {[llength $through]} { lappend args -through $through }
    if {[llength $to]} { lappend args -to $to }
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        set line "path class: $name none timed"
    } else {
        set path [lindex $paths 0]
        set slack [sta::time_sta_ui [$path slack]]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set line [format "path class: %s %.1f %s %s" $name $slack $start $end]
    }
    puts $line
    puts $report $line
}
close $report
