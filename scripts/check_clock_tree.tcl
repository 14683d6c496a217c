# Clock tree check, one corner a session

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CLOCK_CORNER)
set max_insertion $::env(MAX_INSERTION)
set max_skew $::env(MAX_SKEW)

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(LOG)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_worst_slack -max

# Late rising arrival at every register, macros and clock gates aside
set earliest 1e9
set latest -1e9
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $::env(MACROS) || [string match ICG* $master]} continue
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} continue
  set earliest [expr {min($earliest, $time)}]
  if {$time > $latest} {
    set latest $time
    set latest_pin [get_full_name $pin]
  }
  incr count
}
if {$count == 0} {
  puts "clock tree $corner: FAIL, no register clock pin is timed"
  exit 1
}

set skew [expr {$latest - $earliest}]
set verdict [expr {$latest <= $max_insertion && $skew <= $max_skew ? "PASS" : "FAIL"}]
puts [format "clock tree %s: %d registers, insertion %.1f ps (limit %s, at %s), skew %.1f ps (limit %s) %s" \
  $corner $count $latest $max_insertion $latest_pin $skew $max_skew $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
