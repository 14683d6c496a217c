# Final database and reports of either level

source flow/$::env(LEVEL)/settings.tcl
source flow/common/corners.tcl
source flow/common/clock_taps.tcl
open_stage 9_detail_route
set ::clock_tree_built 1
read_constraints

# Check the routes and write the final layout before extraction, which drops the router's patches.
check_placement -verbose
detailed_route -check_only -output_drc $out_dir/reports/10_finish_drc.rpt
save_stage 10_finish
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $netlist_removed_cells $out_dir/final.v

# Time the extracted layout at both corners, from one SPEF since the kit has one set of rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef
report_stage 10_finish
