# Worst slack into a change's ends

# Reports the worst setup (CHECK=max) or hold (CHECK=min) slack into each group of ends that
# GROUPS names, as a Tcl list of name and pin pattern pairs, on a routed level at the corner
# of CORNER_LIBS. Prints "change paths: GROUP SLACK START END" and writes REPORT; a group
# whose pattern matches no pin fails the run.

source [file join [file dirname [info script]] read_routed.tcl]
source [file join [file dirname [info script]] worst_path.tcl]

set report [open $::env(REPORT) w]
foreach {name pattern} $::env(GROUPS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        puts "change paths: FAIL no pin matches $pattern"
        exit 1
    }
    set line [worst_path_line "change paths" $name $pins $::env(CHECK)]
    puts $line
    puts $report $line
}
close $report
