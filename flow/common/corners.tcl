# Two-corner stage session, for the stages behind the clock tree

set corner_libraries [dict create slow $::env(LIBS_SS) fast $::env(LIBS_FF)]
source [file join [file dirname [info script]] open.tcl]

# Repair slew and load, then setup and hold at both corners, and legalize the new cells
proc repair_and_legalize {setup_margin hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  detailed_placement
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

# The reports of a stage behind the tree: slack, hold cells, the SRAMs' input hold,
# the ten worst paths each way, skew and area
proc report_stage {stage} {
  global out_dir
  report_corner_slack $stage
  count_hold_buffers $stage $::sram_master
  report_macro_hold $::sram_master $stage
  report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $out_dir/reports/${stage}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out_dir/reports/${stage}_hold.txt
  report_clock_skew > $out_dir/reports/${stage}_skew.txt
  report_design_area
}
