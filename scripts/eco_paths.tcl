# The routed tile's paths that revision B's changes lengthen, worst setup slack at SS by the
# group of their ends: the access engine's read data and response (register reads through
# the new decode), the sequencer's issue registers, run, the schedule fetch's stage valids,
# the step and cycle-count clock gates' enables, and the cancel into the clusters. Run on
# the base, to see the margin that each group has, and on revision B, to see what the
# changes cost. Prints "eco paths: GROUP SLACK START END" and writes REPORT; a group whose
# ends are not found fails the run.

source [file join [file dirname [info script]] read_routed.tcl]
source [file join [file dirname [info script]] worst_path.tcl]

proc ends {pattern pin} {
    set pins [get_pins -quiet $pattern/$pin]
    if {![llength $pins]} {
        puts "eco paths: FAIL no pin matches $pattern/$pin"
        exit 1
    }
    return $pins
}

set groups [list \
    "read data" [ends {u_core_access.read_data*} D] \
    "response" [ends {u_core_access.response*} D] \
    "issue" [concat [ends {u_sequencer.issue_valid*} D] [ends {u_sequencer.issue_step*} D]] \
    "run" [ends {u_control_registers.run*} D] \
    "fetch stages" [ends {u_schedule_fetch.stage_valid*} D] \
    "step gate" [ends u_sequencer.u_step_gate.u_icg ENA] \
    "cycle count gate" [ends u_control_registers.u_cycles_gate.u_icg ENA] \
    "cancel" [ends {u_cluster_*} {spare_in[0]}]]

set report [open $::env(REPORT) w]
foreach {name pins} $groups {
    set line [worst_path_line "eco paths" $name $pins max]
    puts $line
    puts $report $line
}
close $report
