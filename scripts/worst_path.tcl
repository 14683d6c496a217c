# Worst path into a set of pins

# One line for the worst path of a kind (max or min) into pins, as PREFIX NAME SLACK START END
proc worst_path_line {prefix name pins check} {
    set paths [find_timing_paths -path_delay $check -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "$prefix: $name none timed"
    }
    set path [lindex $paths 0]
    format "%s: %s %.1f %s %s" $prefix $name [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
