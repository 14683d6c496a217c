# Forwarding loop and cancel paths of a routed cluster

source [file join [file dirname [info script]] read_routed.tcl]

# Worst setup path of the loop: result flop through the forwarding select and the LUT
# back to a result flop, then into the result clock gate's enable
set results [get_cells -quiet {results*}]
if {[llength $results] == 0} {
  error "loop paths: no result flops found"
}
puts "loop paths: [llength $results] result flops"
set report $::env(REPORT)
report_checks -path_delay max -from $results -to $results -format full -digits 1 > $report
report_checks -path_delay max -to [get_pins u_result_gate*/ENA] -format full -digits 1 >> $report
report_checks -path_delay max -to [get_pins {g_row_gate*u_row_gate*/ENA}] -format full -digits 1 >> $report

# The cancel, where it exists
set cancel [get_cells -quiet {cancel*}]
if {[llength $cancel]} {
  report_checks -path_delay max -from $cancel -format full -digits 1 >> $report
  report_checks -path_delay min -to $cancel -format full -digits 1 >> $report
}
foreach line [split [exec grep -E "slack|Startpoint|Endpoint" $report] "\n"] {
  puts "loop paths: [string trim $line]"
}
