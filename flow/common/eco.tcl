# Engineering change on a routed database
#
# The change's cells come from a small synthesized netlist (scripts/eco_cells.py writes it
# as Tcl lists). Each of its ports is bound to the layout by a rule, the cells are placed
# next to the logic they join, legalized with every other cell locked, and routed
# incrementally. New flops take the clock leaf of a named register and join the scan
# chain between two neighbouring chain flops.

# The instance of a name, or the one instance that a pattern matches. Names are written
# plainly, with * as the only wildcard; the database escapes the brackets of bus bits.
proc eco_instance {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $escaped $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  set found {}
  foreach candidate [$block getInsts] {
    set plain [string map {\\[ [ \\] ]} [$candidate getName]]
    if {[string match $escaped $plain]} {
      lappend found $candidate
    }
  }
  if {[llength $found] != 1} {
    error "eco: '$name' matches [llength $found] instances"
  }
  lindex $found 0
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_pin_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The output net of a register, whichever output its master has
proc eco_register_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: register [$inst getName] drives no net"
}

# A net and the nets behind the buffers that it drives, as repair leaves them
proc eco_buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
  return $nets
}

# The net that a binding rule names
#   q INST           the register's output
#   pin INST PIN     the net on a pin
#   clock INST       the register's clock leaf
#   port NAME        a port's net behind its input buffer
#   gate INST...     the output of the one cell that reads all these registers' outputs,
#                    directly or behind buffers
proc eco_rule_net {rule} {
  set block [ord::get_db_block]
  set args [lrange $rule 1 end]
  switch [lindex $rule 0] {
    q {
      return [eco_register_net [eco_instance [lindex $args 0]]]
    }
    pin {
      return [eco_pin_net [eco_instance [lindex $args 0]] [lindex $args 1]]
    }
    clock {
      return [eco_pin_net [eco_instance [lindex $args 0]] CLK]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          return [eco_pin_net $inst Y]
        }
      }
      if {[llength $loads] > 0} {
        error "eco: port [lindex $args 0] has loads but no single input buffer"
      }

      # A port that nothing read gets its input buffer now, beside the pin
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_port_buffer] "eco_input_[string map {[ _ ] _} [lindex $args 0]]"]
      set inner [odb::dbNet_create $block "eco_input_[string map {[ _ ] _} [lindex $args 0]]_net"]
      [eco_pin $buffer A] connect $net
      [eco_pin $buffer Y] connect $inner
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      lappend ::eco_port_buffers $buffer
      return $inner
    }
    gate {
      # Each register's output, and the nets behind the buffers that repair put on it
      set inputs [lmap name $args { eco_buffered_nets [eco_register_net [eco_instance $name]] }]
      set candidates {}
      foreach first [lindex $inputs 0] {
        foreach iterm [$first getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[lsearch -exact $candidates $inst] >= 0} continue
          set nets [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? [$other getNet] : [continue]} }]
          set all 1
          foreach reached $inputs {
            set any 0
            foreach net $reached {
              if {[lsearch -exact $nets $net] >= 0} { set any 1 }
            }
            if {!$any} { set all 0 }
          }
          if {$all} {
            lappend candidates $inst
          }
        }
      }
      if {[llength $candidates] != 1} {
        error "eco: [llength $candidates] cells read all of $args"
      }
      set inst [lindex $candidates 0]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "eco: unknown rule '$rule'"
}

# The pins that an output rule drives
#   pin INST PIN     one pin, taken off its net
#   pins PATTERN PIN that pin of every instance the pattern matches
#   loads RULE       every load of a net but scan inputs, taken off it
proc eco_rule_targets {rule} {
  set args [lrange $rule 1 end]
  switch [lindex $rule 0] {
    pin {
      return [list [eco_pin [eco_instance [lindex $args 0]] [lindex $args 1]]]
    }
    pins {
      set pattern [lindex $args 0]
      set targets [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] ? [eco_pin $inst [lindex $args 1]] : [continue]}
      }]
      if {[llength $targets] == 0} {
        error "eco: '$pattern' matches no instance"
      }
      return $targets
    }
    loads {
      set net [eco_rule_net [lindex $args 0]]
      return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
      }]
    }
  }
  error "eco: unknown output rule '$rule'"
}

proc eco_net_name {prefix name} {
  return "${prefix}_[string map {[ _ ] _ . _ $ _} $name]"
}

# Make the change: cells_file from scripts/eco_cells.py, bindings a dict of port bit to
# rule, registers a dict of register name to its hierarchical prefix. Returns the new
# instances and the nets whose connections changed.
set eco_port_buffer BUFx4_ASAP7_75t_R
# The new registers' inputs get hold margin for the gap between the placement estimate
# and extraction; the rest of the start is held, so no other path takes it.
set eco_hold_margin 20
# The new cells are sized for setup too, with this margin for the gap to extraction; the
# start's cells are held, so only the change's own cells take part
set eco_setup_margin 10
# Longest unbuffered wire of the change's nets (um), 0 for no limit, unless the level's
# settings give one
if {![info exists eco_max_wire_length]} {
  set eco_max_wire_length 0
}
set eco_port_buffers {}

proc eco_apply {cells_file prefix bindings registers} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  source $cells_file

  # Bind every port bit before anything changes
  set port_nets [dict create]
  foreach port $eco_inputs {
    if {![dict exists $bindings $port]} {
      error "eco: input $port of $eco_module has no binding"
    }
    dict set port_nets $port [eco_rule_net [dict get $bindings $port]]
  }
  set targets [dict create]
  foreach port $eco_outputs {
    if {![dict exists $bindings $port]} {
      error "eco: output $port of $eco_module has no binding"
    }
    dict set targets $port [eco_rule_targets [dict get $bindings $port]]
  }
  foreach port [dict keys $bindings] {
    if {[lsearch -exact [concat $eco_inputs $eco_outputs] $port] < 0} {
      error "eco: binding $port names no port of $eco_module"
    }
  }

  # Nets of the outputs and of the cells' inner connections
  set touched [dict create]
  dict for {port net} $port_nets {
    dict set touched [$net getName] $net
  }
  foreach port $eco_outputs {
    set net [odb::dbNet_create $block [eco_net_name $prefix $port]]
    dict set port_nets $port $net
    dict set touched [$net getName] $net
    foreach iterm [dict get $targets $port] {
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
      }
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Cells, with the flops as scan flops of the same drive and threshold
  set created $::eco_port_buffers
  foreach cell $eco_cells {
    lassign $cell name master_name pins
    if {[regexp {^DFF([HL])QNx([0-9])_(.*)$} $master_name -> edge drive suffix]} {
      set master_name SDF${edge}x${drive}_$suffix
      set register [lindex [split $name {[$}] 0]
      if {![dict exists $registers $register]} {
        error "eco: register $name has no place in the hierarchy"
      }
      set inst_name [string map {[ \\[ ] \\]} "[dict get $registers $register]$name"]
    } else {
      set inst_name [eco_net_name $prefix $name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net_name} $pins {
      if {[dict exists $port_nets $net_name]} {
        set net [dict get $port_nets $net_name]
      } else {
        set net [$block findNet [eco_net_name $prefix $net_name]]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [eco_net_name $prefix $net_name]]
        }
        dict set touched [$net getName] $net
      }
      [eco_pin $inst $pin] connect $net
    }
    lappend created $inst
  }
  set registers_made [llength [lmap inst $created { expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]} }]]
  puts "eco: $eco_module made [llength $created] cells, $registers_made of them registers, and touched [dict size $touched] nets"
  return [list $created [dict values $touched]]
}

# Place each new cell at the median of the cells it shares nets with, in rounds, so that
# cells joined only to new cells follow those. Nets of many pins say little of where a
# cell belongs and are left out.
proc eco_median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc eco_seed_places {created anchor} {
  set placed [dict create]
  foreach inst $created {
    dict set placed $inst 0
  }
  lassign [$anchor getLocation] anchor_x anchor_y
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $created {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $placed $neighbour] && [dict get $placed $neighbour] == 0} continue
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        if {$round < 3} continue
        set xs [list $anchor_x]
        set ys [list $anchor_y]
      }
      $inst setLocation [eco_median $xs] [eco_median $ys]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}

# Make room for the new cells by taking out the fill cells around each
proc eco_make_room {created fill_pattern} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [$block micronsToDbu 3.0]
  set removed 0
  foreach inst $created {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set x0 [expr {$x - $margin}]
    set x1 [expr {$x + $width + $margin}]
    set y0 [expr {$y - 2 * $row_height}]
    set y1 [expr {$y + 3 * $row_height}]
    foreach other [$block getInsts] {
      if {![regexp $fill_pattern [[$other getMaster] getName]]} continue
      set box [$other getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      odb::dbInst_destroy $other
      incr removed
    }
  }
  puts "eco: took out $removed fill cells"
  return $removed
}

# Hold every cell and net of the start, so that placement and repair change only the new
# cells and the nets that the change touched; returns what to release
proc eco_hold_start {created touched} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $created {
    dict set new $inst 1
  }
  foreach net $touched {
    dict set new $net 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$block getNets] {
    if {[dict exists $new $net] || [$net isDoNotTouch]} continue
    set inst_nets 1
    foreach iterm [$net getITerms] {
      if {[dict exists $new [$iterm getInst]]} { set inst_nets 0 }
    }
    if {!$inst_nets} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc eco_release {held} {
  foreach object $held {
    if {[string match *dbInst* $object]} {
      $object setDoNotTouch 0
      $object setPlacementStatus PLACED
    } else {
      $object setDoNotTouch 0
    }
  }
}

# Join the new registers to the scan chain between the nearest pair of neighbouring
# rising-edge chain flops, ordered west to east
proc eco_join_scan_chain {created prefix} {
  set block [ord::get_db_block]
  set registers [lmap inst $created { expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]} }]
  if {[llength $registers] == 0} {
    return
  }
  set registers [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $registers]
  set xs [lmap inst $registers { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $registers { lindex [$inst getLocation] 1 }]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # The nearest link from one chain flop to the next
  set new [dict create]
  foreach inst $registers {
    dict set new $inst 1
  }
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm QN]
    if {[$out getNet] eq "NULL"} continue
    foreach load [[$out getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "SI"} continue
      set next [$load getInst]
      if {[dict exists $new $next] || ![string match SDFH* [[$next getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $inst $next $load]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain link to join"
  }
  lassign $best previous next next_si

  # Chain the new registers between them, on the previous flop's scan enable. More than a
  # few new registers take it through a buffer of their own, so that the enable's leaf
  # keeps its slew.
  set enable [eco_pin_net $previous SE]
  set buffer ""
  if {[llength $registers] > 4} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_port_buffer] "${prefix}_scan_enable"]
    set buffered [odb::dbNet_create $block "${prefix}_scan_enable_net"]
    [eco_pin $buffer A] connect $enable
    [eco_pin $buffer Y] connect $buffered
    $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
    $buffer setPlacementStatus PLACED
    set enable $buffered
  }
  set net [eco_register_net $previous]
  foreach inst $registers {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable
    set net [eco_register_net $inst]
  }
  $next_si disconnect
  $next_si connect $net
  puts "eco: [llength $registers] registers join the scan chain between [$previous getName] and [$next getName]"
  return [list $previous $next $buffer]
}

# Clock arrival at the sinks of one leaf net: {count min max} in ps at the slow corner
proc eco_leaf_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e20} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "eco: no clock arrival on the sinks of [$net getName]"
  }
  list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# The ungated root of a clock net: the net reached by walking back through the tree's
# buffers and inverters, which stops at a clock gate, a port or any other cell
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
  error "eco: no root found behind [$net getName]"
}

# The clock leaves that new registers may join: nets of the anchor leaf's ungated root that
# a buffer drives and whose loads are all register clock pins. Returns leaf -> {x y}, the
# driving buffer's place.
proc eco_clock_leaves {anchor_leaf} {
  set root [eco_clock_root $anchor_leaf]
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
        incr registers
      } else {
        incr others
      }
    }
    if {$driver eq "" || $registers == 0 || $others > 0} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    if {[eco_clock_root $net] ne $root} continue
    dict set leaves $net [$driver getLocation]
  }
  if {![dict exists $leaves $anchor_leaf]} {
    dict set leaves $anchor_leaf [[lindex [lmap iterm [$anchor_leaf getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0] getLocation]
  }
  return $leaves
}

# Put each new register on the nearest of those leaves, at most eco_leaf_capacity new
# registers a leaf, so that no leaf is loaded with all of them. Returns leaf -> new count.
set eco_leaf_capacity 4
proc eco_spread_clocks {created leaves} {
  set used [dict create]
  foreach inst $created {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    dict for {net place} $leaves {
      if {[dict exists $used $net] && [dict get $used $net] >= $::eco_leaf_capacity} continue
      lassign $place leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no clock leaf left for [$inst getName]"
    }
    $clock disconnect
    $clock connect $best
    dict incr used $best
  }
  return $used
}

# Sweep cells that drive nothing, as long as there are some. The names of the swept cells
# go to ::eco_swept: the base's cells that the change removes, found by query rather than
# named, so that one script serves every build of the base.
set eco_swept {}
proc eco_sweep {} {
  set block [ord::get_db_block]
  set swept 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
      if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
      set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {[llength $outputs] == 0} continue
      set used 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { set used 1 }
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} { set used 1 }
        }
      }
      if {!$used} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      lappend ::eco_swept [$inst getName]
      set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr swept
    }
  }
  puts "eco: swept $swept cells that drove nothing"
  return $swept
}

# The change as a stage: open the routed start, make the change, place, route and save
# it as this level's detailed-route stage, from which the finish stage writes the rest.
#   start      the routed database to change
#   cells      the change's cells (scripts/eco_cells.py)
#   bindings   port bit -> rule; registers: register -> hierarchical prefix
#   anchor     the register whose clock leaf the new registers take
proc eco_run {start cells prefix bindings registers anchor} {
  global out_dir
  read_db $start
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set ::clock_tree_built 1
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set block [ord::get_db_block]
  set start_cells [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE" || [[$inst getMaster] isBlock] ? $inst : [continue]}
  }]]

  # The leaves that the new registers may join, and their arrivals before the change
  set leaf [eco_pin_net [eco_instance $anchor] CLK]
  set leaves [eco_clock_leaves $leaf]
  global_route -start_incremental
  estimate_parasitics -global_routing
  set before [dict create]
  foreach net [dict keys $leaves] {
    dict set before $net [eco_leaf_arrivals $net]
  }

  # Cells, places, scan and clock
  lassign [eco_apply $cells $prefix $bindings $registers] created touched
  eco_seed_places $created [eco_instance $anchor]
  set names [lmap inst $created { $inst getName }]
  set net_names [lmap net $touched { $net getName }]
  set swept [eco_sweep]
  set created [lmap name $names { expr {[$block findInst $name] ne "NULL" ? [$block findInst $name] : [continue]} }]
  set touched [lmap name $net_names { expr {[$block findNet $name] ne "NULL" ? [$block findNet $name] : [continue]} }]
  set joined [eco_spread_clocks $created $leaves]
  foreach net [dict keys $joined] {
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  set chain [eco_join_scan_chain $created $prefix]
  if {[lindex $chain 2] ne ""} {
    lappend created [lindex $chain 2]
  }
  set removed_fill [eco_make_room $created {^(FILLER|DECAP)}]

  # Legalize and repair the new cells and nets alone, then route them
  set held [eco_hold_start $created $touched]
  set touched_names [lmap net $touched { $net getName }]
  detailed_placement
  estimate_parasitics -placement
  repair_design -max_wire_length $::eco_max_wire_length
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin
  detailed_placement
  set added [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch] ? $inst : [continue]} }]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # Repair may have rebuilt the change's own cells and taken their nets away
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt

  # A second round on routed estimates, with the port budgets taken again from the
  # clock arrivals that the routes give
  estimate_parasitics -global_routing
  read_constraints
  global_route -start_incremental
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin
  detailed_placement
  # Every cell of the change may have been resized or rebuilt, so all their nets are routed again
  set added {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} continue
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  eco_release $held
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  set after [dict create]
  foreach net [dict keys $joined] {
    dict set after $net [eco_leaf_arrivals $net]
  }
  set created $added

  # Report what changed
  set end_cells [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE" || [[$inst getMaster] isBlock] ? $inst : [continue]}
  }]]
  set report [open $out_dir/reports/eco.txt w]
  puts $report "start $start"
  puts $report "cells at start $start_cells, after the change $end_cells"
  puts $report "new cells [llength $created], swept $swept, fill taken out $removed_fill"
  puts $report "clock leaves of the ungated root behind [$leaf getName]: [dict size $leaves], at most $::eco_leaf_capacity new registers each"
  dict for {net count} $joined {
    lassign [dict get $before $net] sinks_before early_before late_before
    lassign [dict get $after $net] sinks_after early_after late_after
    puts $report [format "leaf %s: %d new; %d sinks %.1f to %.1f ps (skew %.1f) before, %d sinks %.1f to %.1f ps (skew %.1f) after" \
      [$net getName] $count $sinks_before $early_before $late_before [expr {$late_before - $early_before}] \
      $sinks_after $early_after $late_after [expr {$late_after - $early_after}]]
  }
  foreach name $::eco_swept {
    puts $report "removed $name"
  }
  if {$chain ne ""} {
    puts $report "scan: new registers between [[lindex $chain 0] getName] and [[lindex $chain 1] getName]"
  }
  foreach inst $created {
    lassign [$inst getLocation] x y
    puts $report [format "  %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $report
  puts "eco: report in $out_dir/reports/eco.txt"

  # Route in detail; the router keeps the wires it has and routes the rest
  detailed_route -output_drc $out_dir/reports/9_route_drc.rpt \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1
  save_stage 9_detail_route
}
