# Cluster views for the tile

source flow/common/open.tcl
source flow/cluster/settings.tcl
open_stage 10_finish

# Time the routed cluster without port drivers, which the view would count twice
set ::clock_tree_built 1
read_constraints $out_dir/views/cluster.views.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/views/cluster_$::env(VIEW_CORNER).spef
read_spef $out_dir/views/cluster_$::env(VIEW_CORNER).spef

# One corner a session, so that its clock-to-output is its own
set corner $::env(VIEW_CORNER)
write_timing_model -library_name cluster_$corner $out_dir/views/cluster_$corner.lib
puts "views: wrote cluster_$corner.lib"

# The abstract, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/cluster.lef
  puts "views: wrote cluster.lef"
}
