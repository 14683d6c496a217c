# Flat timing across the hierarchy

set flat_check "flat timing $::env(FLAT_MODE) $::env(FLAT_CORNER)"
source [file join [file dirname [info script]] flat_load.tcl]

# Worst setup and hold slack over every endpoint, the clusters' own registers included
set failed 0
foreach side {max min} name {setup hold} {
    # One path a group, so the worst is taken over the groups
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        flat_fail $flat_check "no $name path is timed"
    }
    set path [lindex [lsort -command { apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1}} } } $paths] 0]
    set slack [sta::time_sta_ui [$path slack]]
    set endpoint [get_full_name [$path pin]]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} {
        incr failed
    }
    puts [format "%s: %s %s WNS %.1f ps at %s" $flat_check $verdict $name $slack $endpoint]
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -digits 1 \
        > $::env(FLAT_OUT)/$::env(FLAT_MODE)_$::env(FLAT_CORNER)_$name.txt
}
exit [expr {$failed ? 1 : 0}]
