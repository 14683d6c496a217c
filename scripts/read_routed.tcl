# A routed level's database for timing, for the scripts that read one: the stage session
# with the level's settings (LEVEL), the database (ODB), its constraints with the tree
# built, and the extracted parasitics (SPEF)
source flow/common/open.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
