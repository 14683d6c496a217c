# One setup path of a routed level at SS with the placement of each cell on it, to
# compare two layouts of a level: the worst path into TO (a pin), through THROUGH (a
# pin) when set. Writes REPORT; fails when no such path is timed.
source scripts/read_routed.tcl

# TO and THROUGH name a pin or a port
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  if {![llength $found]} {
    error "path trace: $name names no pin or port"
  }
  return $found
}
set to [pin_or_port $::env(TO)]
set args [list -path_delay max -to $to -fields {fanout cap slew} -digits 1 -format full_clock_expanded]
if {[info exists ::env(THROUGH)] && $::env(THROUGH) ne ""} {
  lappend args -through [pin_or_port $::env(THROUGH)]
}
sta::with_output_to_variable text { report_checks {*}$args }
if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
  error "path trace: no timed path into $::env(TO)"
}

# Each cell of the path with its master and its lower left corner in um
set block [ord::get_db_block]
set places {}
foreach line [split $text \n] {
  if {[regexp {\s(\S+)/(Y|QN|Q|GCLK) \((\S+)\)} $line -> name pin master]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend places [format "path trace: at %-34s %-24s %7.1f %7.1f" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
}
set out [open $::env(REPORT) w]
puts $out $text
puts $out [join $places \n]
close $out
puts [join $places \n]
regexp {(-?[0-9.]+)\s+slack} $text -> slack
puts "path trace: slack $slack ps into $::env(TO), [llength $places] cells placed"
