# Tile floorplan check

source flow/tile/settings.tcl
set passed 0
set failed 0
proc verdict {ok text} {
  global passed failed
  if {$ok} {
    puts "tile floorplan: PASS $text"
    incr passed
  } else {
    puts "tile floorplan: FAIL $text"
    incr failed
  }
}

# Read the layout
puts "tile floorplan: reading $::env(DEF)"
source scripts/read_layout.tcl
set die [$block getDieArea]
set die_x1 [um [$die xMin]]
set die_y1 [um [$die yMin]]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]

# Clusters: southwest and northwest upright, the east pair mirrored about the vertical axis
set boxes {}
set cluster_ok 1
foreach name $cluster_names wanted {R0 MY R0 MY} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "$name is in the layout"
    set cluster_ok 0
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  verdict [expr {$orient eq $wanted && $status in {FIRM LOCKED FIXED}}] "$name stands $orient ($wanted) and is $status"
}
if {!$cluster_ok} {
  puts "tile floorplan: $passed passed, $failed failed"
  exit 1
}
lassign [dict get $boxes u_cluster_0] sw_x1 sw_y1 sw_x2 sw_y2
lassign [dict get $boxes u_cluster_1] se_x1 se_y1 se_x2 se_y2
lassign [dict get $boxes u_cluster_2] nw_x1 nw_y1 nw_x2 nw_y2
lassign [dict get $boxes u_cluster_3] ne_x1 ne_y1 ne_x2 ne_y2
set aligned [expr {$sw_x1 == $nw_x1 && $se_x1 == $ne_x1 && $sw_y1 == $se_y1 && $nw_y1 == $ne_y1}]
# The core area read back from a DEF ends at the last row, so the margin is taken from the settings.
set arranged [expr {$se_x1 > $sw_x2 && $nw_y1 > $sw_y2 && abs($nw_y2 - ($die_y2 - $core_margin)) < 0.001}]
verdict [expr {$aligned && $arranged}] [format "clusters in a 2x2 array at x = %.3f, %.3f and y = %.3f, %.3f, north row at the core's top" \
  $sw_x1 $se_x1 $sw_y1 $nw_y1]

# Channels between the clusters
set vertical_south [expr {$se_x1 - $sw_x2}]
set vertical_north [expr {$ne_x1 - $nw_x2}]
set horizontal [expr {$nw_y1 - $sw_y2}]
verdict [expr {$vertical_south > 0 && $vertical_south <= $channel_limit && $vertical_north == $vertical_south}] \
  [format "vertical channel %.3f um (at most %.1f)" $vertical_south $channel_limit]
verdict [expr {$horizontal > 0 && $horizontal <= $channel_limit}] \
  [format "horizontal channel %.3f um (at most %.1f)" $horizontal $channel_limit]

# Schedule SRAMs: five, upright or mirrored, in the band under the clusters
set srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $schedule_master ? $inst : [continue]}
}]
set sram_ok [expr {[llength $srams] == 5}]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY} || [um [$box yMax]] > $sw_y1} {
    puts "tile floorplan: [$inst getName] stands [$inst getOrient] with its top at [um [$box yMax]] um"
    set sram_ok 0
  }
}
verdict $sram_ok "[llength $srams] schedule SRAMs stand R0 or MY in the band"

# Ports: each group on its own edge, the clock at the southwest corner
proc pin_edge {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [um [$box xMin]]
      set y1 [um [$box yMin]]
      set x2 [um [$box xMax]]
      set y2 [um [$box yMax]]
      if {$y1 <= $die_y1 + 0.05} {
        lappend edges south
      } elseif {$y2 >= $die_y2 - 0.05} {
        lappend edges north
      } elseif {$x1 <= $die_x1 + 0.05} {
        lappend edges west
      } elseif {$x2 >= $die_x2 - 0.05} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  lsort -unique $edges
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    link_in* { set wanted west }
    link_out* { set wanted east }
    default { set wanted south }
  }
  incr counted
  if {[pin_edge $bterm] ne $wanted} {
    lappend misplaced "$name ([pin_edge $bterm], not $wanted)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "$counted ports on their edges: links west and east, the rest south[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 4] {, }]" : ""}]"
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [um [$clock_box xMin]]
set first_sram [tcl::mathfunc::min {*}[lmap inst $srams { um [[$inst getBBox] xMin] }]]
verdict [expr {[pin_edge [$block findBTerm clk]] eq "south" && $clock_x < $first_sram}] \
  [format "clk enters the south edge at x = %.3f um, west of the first SRAM at %.3f um" $clock_x $first_sram]

# Power: an M8 strap of the same net over every cluster M6 strap
set mesh {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend mesh [list $net_name [$box yMin] [$box yMax]]
    }
  }
}
set covered 0
set missing 0
foreach name $cluster_names {
  set inst [$block findInst $name]
  set y [lindex [$inst getLocation] 1]
  foreach term [[$inst getMaster] getMTerms] {
    set net_name [$term getName]
    if {$net_name ni {VDD VSS}} continue
    set spans {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
    foreach span [lsort -unique $spans] {
      lassign $span low high
      set hit 0
      foreach strap $mesh {
        lassign $strap strap_net strap_low strap_high
        if {$strap_net eq $net_name && $strap_low <= $y + $low && $strap_high >= $y + $high} {
          set hit 1
          break
        }
      }
      if {$hit} { incr covered } else { incr missing }
    }
  }
}
verdict [expr {$covered > 0 && $missing == 0}] "$covered cluster M6 straps under an M8 strap of their net, $missing without"

# Routing layers: the top's signals stop at M7, under the M8 and M9 mesh
set top_layer M7
set layers_ok [expr {[lindex [split $signal_layers -] 1] eq $top_layer && [lindex [split $clock_layers -] 1] eq $top_layer}]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$layers_ok && $high_pins == 0}] "signals route on $signal_layers, clocks on $clock_layers, $high_pins ports above $top_layer"

# Verdict
puts "tile floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
