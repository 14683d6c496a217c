# Cluster scan chains

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan_stitch.tcl
source flow/cluster/settings.tcl
open_stage 4_global_place
read_constraints

# Stitch by location
stitch_scan_chains $scan_chains scan_in scan_out $out_dir/reports/scan_chains.txt
check_constrained
save_stage 5_scan_stitch
write_verilog -remove_cells $tap_master $out_dir/5_scan_stitch.v

# Write a copy without the scan outputs for the equivalence check
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "scan_out\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_master $out_dir/5_scan_stitch.functional.v
