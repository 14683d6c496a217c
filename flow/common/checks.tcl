# Stage checks

# Fail on an endpoint that no constraint times
proc check_constrained {} {
  sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  if {[string trim $text] ne ""} {
    puts $text
    error "timing: unconstrained endpoints or unclocked registers"
  }
  puts "check: every endpoint is constrained"
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping
proc check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$inst getOrient] ni $allowed_orients} {
      puts "macro $name stands [$inst getOrient]"
      incr faults
    }
    if {$x1 % $grid || $y1 % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        puts "macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {$faults} {
    error "macros: $faults faults"
  }
  puts "check: [llength $boxes] macros placed legally"
}

# Fail on a supply pin that reaches no supply net, or a net that its grid leaves open
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        if {$open < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [join $nets { or }]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "check: every supply pin is on the grid"
}
