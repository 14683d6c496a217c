# Tile stage session

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set build $::env(OUT_DIR)
set_thread_count $::env(THREADS)

proc stage_begin {name} {
    set ::stage_name $name
    set ::stage_start [clock milliseconds]
    puts "== $name"
}

proc stage_end {} {
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "== %s done in %.1f s" $::stage_name $seconds]
}

# Open an earlier stage with its constraints and routing layers
proc load_stage {name} {
    open_stage $name
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc on_grid {value grid} {
    expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

# Spans {low high} of the supply straps that a master exposes on one layer, lowest first
# The abstract repeats every strap as end pieces beside the full shape, so spans are kept once.
proc strap_rows {master net_name layer} {
    set rows {}
    foreach term [$master getMTerms] {
        if {[$term getName] ne $net_name} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
            }
        }
    }
    lsort -unique -real -index 0 $rows
}
