# Spare cell islands

# One island's cells: name, master and the tie of every input. The flops are scan flops
# whose data input is tied low, so that a metal-only change connects only D and Q.
set spare_island_cells {
  flop_0  SDFHx1_ASAP7_75t_R  low
  flop_1  SDFHx1_ASAP7_75t_R  low
  inv_0   INVx2_ASAP7_75t_R   low
  inv_1   INVx2_ASAP7_75t_R   low
  buf     BUFx6f_ASAP7_75t_R  low
  nand2   NAND2x1_ASAP7_75t_R low
  and2    AND2x2_ASAP7_75t_R  low
  aoi22   AOI22x1_ASAP7_75t_R low
  nor2    NOR2x1_ASAP7_75t_R  high
  or2     OR2x2_ASAP7_75t_R   high
  xor2    XOR2x1_ASAP7_75t_R  high
  oai22   OAI22x1_ASAP7_75t_R high
  tiehi   TIEHIx1_ASAP7_75t_R -
  tielo   TIELOx1_ASAP7_75t_R -
}

# Placement obstacles near a point: fixed cells, macros with their halo, and placement
# blockages, as {xmin ymin xmax ymax} in database units
proc spare_obstacles {x y reach} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lmap box $boxes {
    lassign $box x1 y1 x2 y2
    expr {$x2 < $x - $reach || $x1 > $x + $reach || $y2 < $y - $reach || $y1 > $y + $reach ? [continue] : $box}
  }
}

# Obstacles of one row, as {xmin xmax}
proc spare_row_obstacles {row boxes} {
  set box [$row getBBox]
  lmap obstacle $boxes {
    lassign $obstacle x1 y1 x2 y2
    expr {$y2 <= [$box yMin] || $y1 >= [$box yMax] ? [continue] : [list $x1 $x2]}
  }
}

# The site nearest to x where a cell of this width fits in the row, or "" if none does
proc spare_row_fit {row obstacles width x} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set best ""
  set best_distance 1e30
  set starts [list [expr {$x - $width / 2}] [$box xMin] [expr {[$box xMax] - $width}]]
  foreach obstacle $obstacles {
    lappend starts [lindex $obstacle 1] [expr {[lindex $obstacle 0] - $width}]
  }
  foreach start $starts {
    set start [expr {$origin_x + int(ceil(double($start - $origin_x) / $site)) * $site}]
    if {$start < [$box xMin] || $start + $width > [$box xMax]} continue
    set clear 1
    foreach obstacle $obstacles {
      if {$start < [lindex $obstacle 1] && $start + $width > [lindex $obstacle 0]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [expr {abs($start + $width / 2 - $x)}]
    if {$distance < $best_distance} {
      set best $start
      set best_distance $distance
    }
  }
  return $best
}

# Place one cell at the free site nearest to (x, y), fixed, and return its box
proc spare_place {inst x y rows boxes} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e30
  foreach row $rows {
    lassign [$row getOrigin] origin_x row_y
    set row_distance [expr {abs($row_y + [[$row getSite] getHeight] / 2 - $y)}]
    if {$row_distance > $best_distance} continue
    set start [spare_row_fit $row [spare_row_obstacles $row $boxes] $width $x]
    if {$start eq ""} continue
    set distance [expr {$row_distance + abs($start + $width / 2 - $x)}]
    if {$distance < $best_distance} {
      set best [list $start $row_y [$row getOrient]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName] near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  lassign $best start row_y orient
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Create, tie and fix the islands at the given centres, {x y} in um, or {x y logic} for an
# island without flops. Spare flops take the clock at the port and the scan enable, and
# stitching makes them chain links; they are held from repair once the ports have their
# buffers. Every other spare is held from repair and from the sweep of cells that drive
# nothing.
proc place_spare_islands {centres} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$clock eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: no clock or scan enable net at the ports"
  }
  set index 0
  set count 0
  foreach centre $centres {
    lassign $centre centre_x centre_y kind
    set x [ord::microns_to_dbu $centre_x]
    set y [ord::microns_to_dbu $centre_y]
    set prefix [format "spare_%02d" $index]
    set search [ord::microns_to_dbu 12.0]
    set boxes [spare_obstacles $x $y [ord::microns_to_dbu 40.0]]
    set rows [lmap row [$block getRows] {
      lassign [$row getOrigin] row_x row_y
      expr {abs($row_y - $y) < $search ? $row : [continue]}
    }]

    # Create the cells and their tie nets
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    foreach {name master tie} $::spare_island_cells {
      if {$kind eq "logic" && [string match flop_* $name]} continue
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          switch -- $pin {
            CLK { $iterm connect $clock }
            SE { $iterm connect $scan_enable }
            SI {}
            default { $iterm connect [expr {$tie eq "high" ? $high : $low}] }
          }
        } elseif {$pin eq "L"} {
          $iterm connect $low
        } elseif {$pin eq "H"} {
          $iterm connect $high
        }
      }
      if {[$inst findITerm SI] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      lappend boxes [spare_place $inst $x $y $rows $boxes]
      incr count
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts [format "spares: island %s at (%.1f, %.1f) um" $prefix $centre_x $centre_y]
    incr index
  }
  global_connect
  puts "spares: $count cells in $index islands"
}

# Hold the spare flops from repair, or free them for the tree builder, which stops at a
# held sink
proc hold_spare_flops {hold} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      $inst setDoNotTouch $hold
      incr count
    }
  }
  puts "spares: $count flops [expr {$hold ? {held from repair} : {free for the tree builder}}]"
}

# Take the spare flops off the clock, so that the tree builder leaves them out; returns them
proc detach_spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      [$inst findITerm CLK] disconnect
      lappend flops $inst
    }
  }
  puts "spares: [llength $flops] flops off the clock until the tree is built"
  return $flops
}

# The root of a clock net, walking back through buffers and inverters; a clock gate, a port
# or any other cell ends the walk
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  error "spares: no clock root behind [$net getName]"
}

# Give each island's spare flops a clock buffer of their own, at the island, on the tree net of
# the clock root within `reach` um whose arrival brings them nearest to `target` ps at SS. The
# choice counts `pace` ps per um of wire to the tap and `delay` ps for the buffer, and an
# island still early by more than half a buffer takes up to three more. Nets that clock a
# macro are left to it.
proc attach_spare_flops {flops root target pace delay reach buffer_cell} {
  estimate_parasitics -placement
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[spare_clock_root $net] ne $root} continue
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$macro} continue
    set time [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} continue
    lassign [$driver getAvgXY] ok x y
    lappend taps [list $net $time $x $y]
  }
  if {![llength $taps]} {
    error "spares: no tree net of [$root getName] to tap"
  }

  set islands [dict create]
  foreach inst $flops {
    regexp {^(spare_\d+)_} [$inst getName] -> island
    dict lappend islands $island $inst
  }
  dict for {island members} $islands {
    set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set best_score 1e12
    foreach tap $taps {
      lassign $tap net time tap_x tap_y
      set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      if {$distance > $reach} continue
      set score [expr {abs($time + $delay + $pace * $distance - $target)}]
      if {$score < $best_score} {
        set best [list $net $time $distance]
        set best_score $score
      }
    }
    if {$best eq ""} {
      error "spares: no tree net of [$root getName] within $reach um of $island"
    }
    lassign $best net time distance
    foreach inst $members {
      [$inst findITerm CLK] connect $net
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap inst $members { expr {"[$inst getName]/CLK"} }] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_${island} -net_name clknet_${island}
    puts [format "spares: %s flops on %s (%.1f ps, %.0f um) behind clkbuf_%s" $island [$net getName] $time $distance $island]
  }

  # Delay an island that still comes early by more buffers at its flops
  dict for {island members} $islands {
    set pins [lmap inst $members { expr {"[$inst getName]/CLK"} }]
    for {set added 0} {$added < 3} {incr added} {
      estimate_parasitics -placement
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]]
      if {$earliest >= $target - $delay / 2} break
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -buffer_name clkbuf_${island}_delay_$added -net_name clknet_${island}_delay_$added
    }
  }
  estimate_parasitics -placement
  set arrivals [lmap inst $flops { get_property [get_pins [$inst getName]/CLK] arrival_max_rise }]
  puts [format "spares: %d flops at %.1f to %.1f ps at SS, target %.1f ps" [llength $flops] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
