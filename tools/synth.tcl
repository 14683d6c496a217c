# Synthesis

# Level settings from the environment
set top $env(TOP)
set out_dir $env(OUT_DIR)
file mkdir $out_dir
set_thread_count $env(THREADS)

# Libraries; the first sets the units, so the macro views come last
foreach lib $env(LIBS_SS) {
  read_liberty $lib
}
set_dont_use -quiet $env(DONT_USE)

# Registers stay as written, uncomplemented, so that the result and result copy
# flops and the pipeline copies are not merged and equivalence pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $top {*}$env(RTL_FILES)
if {[info exists env(RESET)]} {
  set_reset_inputs $env(RESET)
}

# Constraints; the port budgets source signoff's helper
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC)

# Build, with the inner stages kept for the equivalence check
synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_wns > $out_dir/synth_wns.txt
report_tns >> $out_dir/synth_wns.txt
write_netlist $out_dir/synth.v
puts "synthesis: wrote $out_dir/synth.v"
