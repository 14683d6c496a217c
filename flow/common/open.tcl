# Stage session

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

# Start from the netlist or from the previous stage
proc open_stage {previous} {
  global out_dir
  if {$previous eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
  } else {
    read_db $out_dir/$previous.odb
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Read the mode's constraints and fail on any that name nothing
proc read_constraints {{file ""}} {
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

# Save the database and a DEF for the open tools
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
  puts "stage: wrote $out_dir/$name.odb and .def"
}
