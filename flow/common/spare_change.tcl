# Metal-only change on spare cells

# A metal-only change connects spare cells' pins to existing nets and to each other. No cell
# is added, removed, moved or resized, and no sweep, repair or fill runs, so a base cell that
# the rewiring leaves without a load stays in place. Only the nets whose pins change are
# routed again.

# The nets that carry the functions the change reads, from scripts/net_functions.py
set function_nets [dict create]
set spare_held [dict create]
set spare_change_prefix change

# The net that a signal's rule names
#   q INST              a register's output
#   pin INST PIN        the net on a pin
#   function NAME POL   the net that carries a function (same) or its complement (inverse);
#                       of several, the one driven nearest to the change's loads
proc spare_rule_net {rule} {
  set block [ord::get_db_block]
  lassign $rule kind first second
  switch $kind {
    q {
      set inst [spare_instance $first]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
      error "change: register $first drives no net"
    }
    pin {
      set iterm [[spare_instance $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "change: no net on $first/$second"
      }
      return [$iterm getNet]
    }
    function {
      if {![dict exists $::function_nets $first]} {
        error "change: no function $first in the net list"
      }
      lassign [dict get $::function_nets $first] same inverse
      set names [expr {$second eq "same" ? $same : $inverse}]
      set best ""
      set best_distance 1e30
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - [lindex $::spare_change_anchor 0]) + abs($y - [lindex $::spare_change_anchor 1])}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "change: no net carries $first ($second)"
      }
      return $best
    }
  }
  error "change: unknown rule $rule"
}

proc spare_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  return $inst
}

# Move a pin to a net, or off its net; a held net is released for the move and held again
proc spare_move {iterm net} {
  set old [$iterm getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL" && $held ne ""} {
      dict set ::spare_held $held [$held isDoNotTouch]
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach held [list $old $net] {
    if {$held ne "NULL" && $held ne ""} {
      $held setDoNotTouch [dict get $::spare_held $held]
    }
  }
}

# The spares still free, by kind: kind -> list of instances
proc spare_pool {} {
  set pool [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> kind]} continue
    if {$kind in {tiehi tielo}} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![regexp {^spare_\d+_(low|high)$} [$net getName]]
          && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $kind ne "flop" && $net ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      dict lappend pool $kind $inst
    }
  }
  return $pool
}

# Centre of the cells on a net, in database units
proc spare_net_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Apply the change.
#   signals  name -> rule, for the existing nets the change reads
#   gates    {name kind {pin signal ...} output_signal ?instance?} in order; kind is a spare
#            kind, and the spare is taken nearest the instance where one is named
#   loads    {instance pin signal}: base pins that the change moves onto one of its signals
# Returns the nets whose pins changed.
proc spare_change_apply {signals gates loads} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[spare_instance [lindex $load 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set ::spare_change_anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set nets [dict create]
  dict for {name rule} $signals {
    dict set nets $name [spare_rule_net $rule]
    puts "change: $name is [[dict get $nets $name] getName]"
  }
  set touched [dict create]
  set readers [dict create]
  set pool [spare_pool]
  set used {}

  # Take a spare of each gate's kind, the nearest to the base pins it will drive, or else to
  # the cells it will join
  foreach gate $gates {
    lassign $gate name kind pins output near
    set xs {}
    set ys {}
    if {$near ne ""} {
      lassign [[spare_instance $near] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach load [expr {$near eq "" ? $loads : {}}] {
      lassign $load inst_name pin signal
      if {$signal eq $output} {
        lassign [[spare_instance $inst_name] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      foreach {pin signal} $pins {
        if {[dict exists $nets $signal]} {
          set centre [spare_net_centre [dict get $nets $signal]]
          if {$centre ne ""} {
            lappend xs [lindex $centre 0]
            lappend ys [lindex $centre 1]
          }
        }
      }
      if {[dict exists $readers $output]} {
        foreach reader [dict get $readers $output] {
          lassign [$reader getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      foreach load $loads {
        lassign [[spare_instance [lindex $load 0]] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set best_distance 1e30
    if {[dict exists $pool $kind]} {
      foreach inst [dict get $pool $kind] {
        if {$inst in $used} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "change: no free spare $kind for $name"
    }
    lappend used $best
    $best setDoNotTouch 0
    foreach {pin signal} $pins {
      dict lappend readers $signal $best
    }

    # Its output: a new net, or the register's own output net for a flop
    if {$kind eq "flop"} {
      dict set nets $output [[$best findITerm QN] getNet]
      dict set touched [[$best findITerm QN] getNet] 1
    } else {
      set out [lindex [lmap iterm [$best getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set net [odb::dbNet_create $block "${::spare_change_prefix}_$output"]
      spare_move $out $net
      dict set nets $output $net
      dict set touched $net 1
    }
    dict set gate_of $name $best
    puts [format "change: %s is %s, %.1f um from its cells" $name [$best getName] [ord::dbu_to_microns $best_distance]]
  }

  # Wire the inputs, leaving their ties
  foreach gate $gates {
    lassign $gate name kind pins output
    set inst [dict get $gate_of $name]
    foreach {pin signal} $pins {
      if {![dict exists $nets $signal]} {
        error "change: $name/$pin reads $signal, which nothing drives"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "change: [$inst getName] has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
      }
      spare_move $iterm [dict get $nets $signal]
      dict set touched [dict get $nets $signal] 1
    }
    $inst setDoNotTouch 1
  }

  # Move the base pins onto the change's signals
  foreach load $loads {
    lassign $load inst_name pin signal
    set iterm [[spare_instance $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
    }
    if {![dict exists $nets $signal]} {
      error "change: $inst_name/$pin takes $signal, which nothing drives"
    }
    spare_move $iterm [dict get $nets $signal]
    dict set touched [dict get $nets $signal] 1
    puts "change: $inst_name/$pin now on [[dict get $nets $signal] getName]"
  }
  set ::spare_change_used [lmap gate $gates { list [lindex $gate 0] [[dict get $gate_of [lindex $gate 0]] getName] }]
  return [dict keys $touched]
}

# Route the touched nets again and leave every other wire as it is
proc spare_change_route {touched} {
  global out_dir
  global_route -start_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt
  detailed_route -output_drc $out_dir/reports/9_route_drc.rpt \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1
}

# Open the routed start of a change, timed with its constraints
proc spare_change_open {} {
  global signal_layers clock_layers
  read_db $::env(ECO_START)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Write the change report: the start, the nets routed again, each gate's spare and place,
# and each changed net's routed length
proc spare_change_report {touched} {
  global out_dir
  set report [open $out_dir/reports/eco.txt w]
  puts $report "start $::env(ECO_START)"
  puts $report "nets routed again [llength $touched]"
  foreach item $::spare_change_used {
    lassign $item gate spare
    set inst [[ord::get_db_block] findInst $spare]
    lassign [$inst getLocation] x y
    puts $report [format "gate %s on %s %s at %.3f %.3f" $gate $spare [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
    puts $report [format "wire %s %.1f um" [$net getName] $length]
  }
  close $report
}
