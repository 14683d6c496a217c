# Worst slack into a change's ends

# Reports the worst setup (CHECK=max) or hold (CHECK=min) slack into each group of ends that
# GROUPS names, as a Tcl list of name and pin pattern pairs, on a routed level at the corner
# of CORNER_LIBS. Prints "change paths: GROUP SLACK START END" and writes REPORT; a group
# whose pattern matches no pin fails the run.

source [file join [file dirname [info script]] read_routed.tcl]

set report [open $::env(REPORT) w]
foreach {name pattern} $::env(GROUPS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        puts "change paths: FAIL no pin matches $pattern"
        exit 1
    }
    set paths [find_timing_paths -path_delay $::env(CHECK) -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        set line "change paths: $name none timed"
    } else {
        set path [lindex $paths 0]
        set line [format "change paths: %s %.1f %s %s" $name [sta::time_sta_ui [$path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $line
    puts $report $line
}
close $report
