# Netlists of a routed level for the checks: with logic cells alone for simulation, and
# also without the scan outputs for equivalence

source flow/common/open.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $out_dir/final.odb
write_verilog -remove_cells [concat $tap_master $fill_cells] $out_dir/final.cells.v
puts "netlist: wrote $out_dir/final.cells.v"

# Take the scan outputs off, as the reference has them removed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "scan_out\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $netlist_removed_cells $out_dir/final.functional.v
puts "netlist: wrote $out_dir/final.functional.v"
