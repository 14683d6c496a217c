# Read the technology, cell and macro LEFs and the layout in DEF, for the checks that measure it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Database units to microns
proc um {value} {
  ord::dbu_to_microns $value
}
