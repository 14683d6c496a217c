# Tile final database and reports

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/clock_taps.tcl
open_layout 9_detail_route
set ::clock_tree_built 1
read_mode_constraints

# Check the routes and write the final layout before extraction, which drops the router's patches
check_placement -verbose
detailed_route -check_only -output_drc $out_dir/reports/10_finish_drc.rpt
save_layout 10_finish
write_def $out_dir/final.def
write_db $out_dir/final.odb
write_verilog -remove_cells $tap_master $out_dir/final.v

# Time the extracted layout at both corners, from one SPEF since the kit has one set of rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef
report_corner_slack 10_finish
count_hold_buffers 10_finish $schedule_master
report_macro_hold $schedule_master 10_finish
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $out_dir/reports/10_finish_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out_dir/reports/10_finish_hold.txt
report_clock_skew > $out_dir/reports/10_finish_skew.txt
report_design_area
