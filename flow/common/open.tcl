# Stage session: the technology, cells and macros, and the procedures every stage uses

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# One corner, or the corners a session names in corner_libraries before it sources this
# file (corners.tcl). The timer wants the corners named before any library is read.
if {[info exists ::corner_libraries]} {
  define_corners {*}[dict keys $::corner_libraries]
  dict for {corner libs} $::corner_libraries {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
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

# Save the database, a DEF for the open tools and the netlist without taps
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
  write_verilog -remove_cells $::tap_master $out_dir/$name.v
  puts "stage: wrote $out_dir/$name.odb, .def and .v"
}
