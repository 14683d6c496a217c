# Flat tile for timing

# Fail with a verdict line that the make target can read
proc flat_fail {what text} {
    puts "$what: FAIL $text"
    exit 1
}

foreach name {TECH_LEF CELL_LEFS FLAT_LEFS FLAT_LIBS TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEF BLOCK_INSTANCES FLAT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail $flat_check "$name is not set"
    }
}
foreach file [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $file]} {
        flat_fail $flat_check "cannot read $file"
    }
}

# Read the cells and both levels' netlists; the cluster enters as its routed netlist, not its view
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLAT_LEFS)] {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design -hier [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tile"}]

# Read the parasitics of the top and of every cluster copy
read_spef $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Fail on nets that the parasitics leave out, which a wrong path or a stale SPEF gives
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {[regexp {Not annotated nets\s*:?\s*(\d+)} $annotation -> missing] && $missing > 0} {
    puts $annotation
    flat_fail $flat_check "$missing nets have no parasitics"
}
puts "$flat_check: [llength [get_cells -hierarchical *]] cells, parasitics on every net"
