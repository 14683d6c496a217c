# Two-corner stage session

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Name the corners before any library is read, which the timer requires.
# open.tcl reads one corner as it is sourced, so the stages behind the tree use this file.
define_corners slow fast
foreach lib $::env(LIBS_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner fast $lib
}

set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

# Start from the previous stage
proc open_layout {previous} {
  global out_dir
  read_db $out_dir/$previous.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Read the mode's constraints and fail on any that name nothing
proc read_mode_constraints {{file ""}} {
  if {$file eq ""} {
    set file $::env(SDC)
  }
  sta::with_output_to_variable text { read_sdc $file }
  puts -nonewline $text
  set unmatched [regexp -all -line {not found} $text]
  if {$unmatched > 0} {
    error "constraints: $unmatched lines of $file match nothing"
  }
}

# Save the database, a DEF for the open tools and the netlist
proc save_layout {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
  write_verilog -remove_cells $::tap_master $out_dir/$name.v
  puts "stage: wrote $out_dir/$name.odb, .def and .v"
}

# Worst setup and hold slack at each corner, one line a corner
proc report_corner_slack {stage} {
  global out_dir
  set out [open $out_dir/reports/${stage}_slack.txt w]
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    set line [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage $corner $setup $tns $hold]
    puts $line
    puts $out $line
  }
  close $out
}
