# Abstract and timing views of a routed level, for the level above or the chip

source flow/common/open.tcl
source flow/$::env(LEVEL)/settings.tcl
open_stage 10_finish

# Time the routed layout without port drivers, which the view would count twice
set top $::env(TOP)
set ::clock_tree_built 1
read_constraints $out_dir/views/$top.views.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/views/${top}_$::env(VIEW_CORNER).spef
read_spef $out_dir/views/${top}_$::env(VIEW_CORNER).spef

# One corner a session, so that its clock-to-output is its own
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${top}_$corner $out_dir/views/${top}_$corner.lib
puts "views: wrote ${top}_$corner.lib"

# The abstract, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$top.lef
  puts "views: wrote $top.lef"
}
