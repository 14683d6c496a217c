# The top's share of each cluster port's worst path, flat across the routed tile at SS: the
# measured outside delay against the cluster registers' mean clock arrival, which is what
# the cluster's port budgets bound. For an input, its arrival at the pin less that mean;
# for an output, the period and the mean less the uncertainty, the path's slack and the
# arrival at the pin. Prints "port budgets: CLUSTER CLASS in|out PS PIN" for each class.

set flat_check "port budgets"
source [file join [file dirname [info script]] flat_load.tcl]

set period [get_property [get_clocks clk] period]
set uncertainty $::env(SETUP_UNCERTAINTY)
set classes {result_out lane_in fetch_valid fetch_step load_addr load_wdata load_strobe load_write load_read load_rdata load_done load_error rst}
foreach cluster $::env(BLOCK_INSTANCES) {
    # Mean clock arrival at the cluster's registers
    set sum 0.0
    set count 0
    foreach pin [get_pins $cluster/*/CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        puts "port budgets: FAIL no clock arrival in $cluster"
        exit 1
    }
    set mean [expr {$sum / $count}]
    foreach class $classes {
        set worst -1e9
        set worst_pin ""
        set side ""
        foreach pin [get_pins -quiet $cluster/${class}*] {
            set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
            if {![llength $paths]} continue
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            if {[get_property $pin direction] eq "input"} {
                set side in
                set outside [expr {$arrival - $mean}]
            } else {
                set side out
                set slack [get_property [lindex $paths 0] slack]
                set outside [expr {$period + $mean - $uncertainty - $slack - $arrival}]
            }
            if {$outside > $worst} {
                set worst $outside
                set worst_pin [get_full_name $pin]
            }
        }
        if {$worst_pin eq ""} {
            puts "port budgets: FAIL no timed path through $cluster/$class"
            exit 1
        }
        puts [format "port budgets: %s %s %s %.1f %s" $cluster $class $side $worst $worst_pin]
    }
}
