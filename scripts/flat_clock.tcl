# Flat clock insertion and skew

set flat_check "flat clock $::env(FLAT_CORNER)"
source [file join [file dirname [info script]] flat_load.tcl]
set max_core $::env(MAX_INSERTION_CORE)
set max_axi $::env(MAX_INSERTION_AXI)
set max_skew $::env(MAX_SKEW)
set max_pin_skew $::env(MAX_PIN_SKEW)

# Late rising arrival at every register clock pin, by clock; clock gates and the SRAMs are no registers
# The AXI registers also count as clocked by clk, through the gate, so each is kept under axi_clk alone.
set arrivals [dict create clk {} axi_clk {}]
set seen [dict create]
foreach clock {axi_clk clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $seen $name] || $master in $::env(MACROS) || [string match ICG* $master]} continue
        dict set seen $name 1
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} continue
        dict lappend arrivals $clock [list $time $name]
    }
}

# Judge one limit and print its line
set failed 0
proc judge {ok text} {
    global failed flat_check
    if {!$ok} {
        incr failed
    }
    puts "$flat_check: [expr {$ok ? "PASS" : "FAIL"}] $text"
}

foreach clock {clk axi_clk} limit [list $max_core $max_axi] {
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    if {![llength $sorted]} {
        judge 0 "$clock reaches no register"
        continue
    }
    lassign [lindex $sorted 0] earliest early_pin
    lassign [lindex $sorted end] latest late_pin
    set inside [llength [lsearch -all -glob -index 1 $sorted u_cluster_*]]
    judge [expr {$latest <= $limit}] [format "%s insertion %.1f ps at %s (limit %s), %d registers, %d inside clusters" \
        $clock $latest $late_pin $limit [llength $sorted] $inside]
    judge [expr {$latest - $earliest <= $max_skew}] [format "%s skew %.1f ps, %.1f at %s to %.1f (limit %s)" \
        $clock [expr {$latest - $earliest}] $earliest $early_pin $latest $max_skew]
}

# Skew between the four cluster clock pins
set pins [lmap instance $::env(BLOCK_INSTANCES) { get_property [get_pins $instance/clk] arrival_max_rise }]
set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
judge [expr {$spread <= $max_pin_skew}] [format "cluster clock pins at %s ps, skew %.1f ps (limit %s)" \
    [join [lmap time $pins { format %.1f $time }] " "] $spread $max_pin_skew]
exit [expr {$failed ? 1 : 0}]
