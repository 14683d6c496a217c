# Tile clock tree

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/clock_taps.tcl
open_stage 6_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Free the spare flops, where the level has them, for the trunk and the tree builder
if {[info exists spare_islands]} {
    hold_spare_flops 0
}

# Estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs and the clusters off the clock net; registers and clock gates stay on it
set sram_clock_pins [detach_macro_clocks $schedule_master $macro_clock_pin]
set cluster_clock_pins [detach_macro_clocks [[[$block findInst [lindex $cluster_names 0]] getMaster] getName] clk]

# Add one clock buffer at a place in microns and return its output net
proc add_clock_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trunk_buffer] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $output
    return $output
}

# Points every `step` um along a path of waypoints, the last one included
proc points_along {waypoints step} {
    set length 0.0
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set left [expr {$length * $index / $count}]
        foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
            lassign $from x1 y1
            lassign $to x2 y2
            set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            if {$left <= $span + 1e-6} {
                set share [expr {$span > 0 ? $left / $span : 0}]
                lappend points [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
                break
            }
            set left [expr {$left - $span}]
        }
    }
    return $points
}

# Find the corner pin, the foot of the vertical channel and the hub between the cluster clock pins
set clock_net [[$block findBTerm clk] getNet]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$port_box yMax]]
set pin_x {}
set pin_y {}
foreach item $cluster_clock_pins {
    lassign $item name pin
    lassign [[[$block findInst $name] findITerm $pin] getAvgXY] ok x y
    lappend pin_x [ord::dbu_to_microns $x]
    lappend pin_y [ord::dbu_to_microns $y]
}
set hub_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
set hub_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
set foot_y [expr {[tcl::mathfunc::min {*}$pin_y] - 3.0}]
puts [format "clock trunk: pin at (%.2f, %.2f), foot at (%.2f, %.2f), hub at (%.2f, %.2f)" \
    $port_x $port_y $hub_x $foot_y $hub_x $hub_y]

# Lay the trunk: a buffer at the pin, repeaters along the band to the foot, then up to the hub
set trunk_cells {}
set trunk_nets {}
set net [add_clock_buffer clock_trunk_0 $port_x [expr {$port_y + 1.0}] $clock_net]
set index 1
set band_path [list [list $port_x $port_y] [list $port_x $clock_trunk_height] \
    [list $hub_x $clock_trunk_height] [list $hub_x $foot_y]]
foreach point [points_along $band_path $clock_trunk_step] {
    set foot_input $net
    set net [add_clock_buffer clock_trunk_$index {*}$point $net]
    incr index
}
foreach point [points_along [list [list $hub_x $foot_y] [list $hub_x $hub_y]] $clock_trunk_step] {
    set net [add_clock_buffer clock_trunk_$index {*}$point $net]
    incr index
}
puts "clock trunk: $index buffers from the pin to the hub"

# Feed the four cluster pins from the hub with equal branches
foreach item $cluster_clock_pins {
    lassign $item name pin
    [[$block findInst $name] findITerm $pin] connect $net
}

# Tap the top's registers and clock gates off the trunk at the foot
set top_net [add_clock_buffer clock_top_tap [expr {$hub_x + 2.0}] $foot_y $foot_input]
set first_trunk [[lindex $trunk_cells 0] findITerm A]
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] eq [$first_trunk getInst]} continue
    $iterm disconnect
    $iterm connect $top_net
}
global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
# Keep repairs off the trunk; the tap's own net stays open to the tree and the delay line
set_dont_touch [lmap net [lrange $trunk_nets 0 end-1] { $net getName }]

# Build the trees from the inside out: behind the gates that the AXI clock gate drives, behind
# the other gates, then below the tap
# A tree built later balances against the latency behind the gates that already have one, so one
# call for all nets would leave the ungated registers some 150 ps ahead of the gated ones.
set inner {}
set outer {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[[$inst findITerm GCLK] getNet] getName]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend inner $gated
    } else {
        lappend outer $gated
    }
}
foreach nets [list $inner $outer [list [$top_net getName]]] {
    if {![llength $nets]} continue
    puts "clock tree: building on [join $nets { }]"
    clock_tree_synthesis -clk_nets $nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
}
estimate_parasitics -placement
if {[info exists spare_islands]} {
    hold_spare_flops 1
}

# Latency inside the cluster, from its slow view at a 20 ps clock slew
proc view_latency {} {
    foreach lib $::env(LIBS_SS) {
        if {![string match *cluster* [file tail $lib]]} continue
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $text -> values]} {
            return [lindex [split $values ,] 3]
        }
    }
    error "clock tree: no cluster view with a clock tree path in LIBS_SS"
}

# Report the arrival at the cluster pins and the top's registers at SS
proc cluster_pin_arrivals {} {
    lmap name $::cluster_names { slow_arrival $name/clk }
}
proc report_balance {label target} {
    set pins [cluster_pin_arrivals]
    set mean [mean_register_latency]
    puts [format "clock balance %s: cluster pins %s ps (spread %.1f), top registers %.1f ps, target %.1f ps" \
        $label [join [lmap time $pins { format %.1f $time }] " "] \
        [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $mean $target]
    return $mean
}

# Hang clock pins on taps of the register tree, each ahead of the register mean by its lead
# The trunk and the tap are hidden from the choice for the time being, since a load there would
# delay the whole tree.
proc hang_on_tree {items lead} {
    set hidden {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [regexp {^clock_(trunk|top_tap)} [$net getName]]} {
            $net setSigType SIGNAL
            lappend hidden $net
        }
    }
    foreach item $items {
        attach_macro_clocks [list $item] $lead $::macro_clock_pace $::macro_clock_step $::macro_clock_buffer
    }
    foreach net $hidden {
        $net setSigType CLOCK
    }
    estimate_parasitics -placement
}

# Hang each SRAM on its own tap, ahead of its launching registers; the SRAMs stand far apart,
# so none shares a buffer
hang_on_tree $sram_clock_pins $macro_clock_lead

# Mean late arrival of the registers of one clock, clock gates and macros aside
proc clock_mean {clock {skip {}}} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        if {[get_full_name $pin] in $skip} continue
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Delay the top's tree until its mean meets the cluster registers
set cluster_latency [view_latency]
set pins [cluster_pin_arrivals]
set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $cluster_latency}]
puts [format "clock balance: cluster view latency %.1f ps" $cluster_latency]
set mean [report_balance tree $target]
set step 20.0
set added 0
while {$target - $mean > $step / 2 && $added < $clock_delay_limit} {
    insert_buffer -buffer_cell $clock_delay_buffer -net [$top_net getName] \
        -location [list [expr {$hub_x + 2.0}] [expr {$foot_y - 1.0}]] \
        -buffer_name clock_delay_$added -net_name clock_delay_$added
    incr added
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_register_latency]
    set step [expr {max(5.0, $mean - $previous)}]
}
puts "clock balance: $added delay buffers at the tap"
report_balance delayed $target

# Move the AXI clock gate to an earlier tap, so that the AXI registers meet the core registers
# The tree counts the gate as a sink and adds the gate and its own tree behind it. In shift mode the
# AXI registers take the core clock through the same gate, and came some 100 ps late for the port budgets.
set axi_pins [lmap pin [all_registers -clock axi_clk -edge_triggered -clock_pins] { get_full_name $pin }]
set axi_mean [clock_mean axi_clk]
set core_mean [clock_mean clk $axi_pins]
set gate_at [slow_arrival $divider_gate/CLK]
puts [format "clock balance: AXI registers %.1f ps, core registers %.1f ps, gate at %.1f ps" $axi_mean $core_mean $gate_at]
if {$axi_mean - $core_mean > $divider_tolerance} {
    set gate_pin [[$block findInst $divider_gate] findITerm CLK]
    set item [list $divider_gate CLK [[$gate_pin getNet] getName]]
    $gate_pin disconnect
    set wanted [expr {$gate_at - ($axi_mean - $core_mean)}]
    hang_on_tree [list $item] [expr {[mean_register_latency] - $wanted}]

    # Make up with delay buffers at the gate where the tap came early
    set added 0
    while {[clock_mean axi_clk] < [clock_mean clk $axi_pins] && $added < $clock_delay_limit} {
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $divider_gate/CLK] \
            -buffer_name clock_gate_delay_$added -net_name clock_gate_delay_$added
        incr added
        estimate_parasitics -placement
    }
    puts [format "clock balance: AXI registers %.1f ps, core registers %.1f ps, %d delay buffers at the gate" \
        [clock_mean axi_clk] [clock_mean clk $axi_pins] $added]
}

detailed_placement
estimate_parasitics -placement

# Time against the built tree: the port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corner_slack 7_cts_tree
report_macro_hold $schedule_master 7_cts_tree

# The level's own margins for the repair
level_repair_constraints

# Repair setup and hold at SS and FF
repair_and_legalize $cts_setup_margin $cts_hold_margin
check_placement -verbose

# Report
estimate_parasitics -placement
report_balance final $target
report_stage 7_cts
save_stage 7_cts
