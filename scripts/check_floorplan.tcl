# Cluster floorplan and scan check

source flow/cluster/settings.tcl
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Read the layout
source scripts/read_layout.tcl
set core [$block getCoreArea]
set die [$block getDieArea]

# Collect macros, halos and channel blockages
set macros [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]
}]]
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}

# Macro row: mirrored pairs along the north edge, pins facing a channel
verdict [expr {[llength $macros] == 8}] "[llength $macros] $macro_master macros, found by master"
set row_ok 1
set channels {}
foreach {left right} $macros {
  lassign $left name lx1 ly1 lx2 ly2 lorient
  lassign $right name rx1 ry1 rx2 ry2 rorient
  set channel [expr {$rx1 - $lx2}]
  lappend channels [format %.2f $channel]
  if {$lorient ne "MY" || $rorient ne "R0" || $channel < 12.0 || $channel > 15.0} {
    set row_ok 0
  }
}
verdict $row_ok "pairs stand MY and R0 around pin channels of [join $channels {, }] um (12 to 15)"
set top_ok 1
foreach macro $macros {
  if {abs([lindex $macro 4] - [um [$core yMax]]) > 0.001} {
    set top_ok 0
  }
}
verdict $top_ok "every macro is flush with the north edge of the core"

# Keep-outs: the middle of every channel is blocked, and no cell lies in a halo or blockage
verdict [expr {[llength $blockages] >= [llength $macros] / 2}] "[llength $blockages] channel blockages for [expr {[llength $macros] / 2}] channels"
set intruders 0
set cell_area 0.0
set keepouts $blockages
foreach macro $macros {
  lassign $macro name x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cell [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  foreach keepout $keepouts {
    if {[overlap $cell $keepout] > 1e-6} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside macro halos or channel blockages"

# Utilization over the placeable rows, less the channel blockages
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set area [overlap $rect $rect]
  foreach blockage $blockages {
    set area [expr {$area - [overlap $rect $blockage]}]
  }
  set row_area [expr {$row_area + $area}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
verdict [expr {$utilization >= 40.0 && $utilization <= 55.0}] [format "utilization %.1f%% of %.0f um2 placeable (46%% at the start, 55%% at most placed)" $utilization $row_area]

# Ports: all on the south edge, east end, clock outermost, on the pin layer
set pins_ok 1
set east 0.0
set west 1e9
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $pin_layer} {
        set pins_ok 0
      }
      set east [expr {max($east, $x)}]
      set west [expr {min($west, $x)}]
      if {[$bterm getName] eq "clk"} {
        set clock_x $x
      }
    }
  }
}
set half [um [expr {([$die xMin] + [$die xMax]) / 2}]]
verdict $pins_ok "every signal port lies on the south edge on $pin_layer"
verdict [expr {$west >= $half && $clock_x == $east}] [format "ports span x = %.1f to %.1f um, east of %.1f, clock outermost" $west $east $half]
set spares [llength [lmap bterm [$block getBTerms] { expr {[string match spare_* [$bterm getName]] ? 1 : [continue]} }]]
verdict [expr {$spares == 8}] "$spares spare ports reserved beside the others"

# Supply pins on the top supply layer
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq "M6"}] "supply pins on [join [dict keys $supply_layers] {, }]"

# Routing layers
verdict [expr {[lindex [split $signal_layers -] 1] eq "M6" && [lindex [split $clock_layers -] 1] eq "M6"}] "signals route on $signal_layers, clocks on $clock_layers"

# Scan chains: trace each from scan_in[k] to scan_out[k], through repair buffers
proc through_buffer {iterm} {
  set inst [$iterm getInst]
  set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
  set inputs [lmap other [$inst getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [$inst findITerm SI] ne "NULL"} {
    return NULL
  }
  [lindex $outputs 0] getNet
}
proc follow {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next_queue {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list [$iterm getInst] $net]
        }
        set beyond [through_buffer $iterm]
        if {$beyond ne "NULL"} {
          lappend next_queue $beyond
        }
      }
    }
    set queue $next_queue
  }
  return [list "" NULL]
}
proc to_port {net port} {
  set queue [list $net]
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next_queue {}
    foreach net $queue {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set beyond [through_buffer $iterm]
          if {$beyond ne "NULL"} {
            lappend next_queue $beyond
          }
        }
      }
    }
    set queue $next_queue
  }
  return 0
}
set plain [llength [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
set scan_flops [llength [lmap inst [$block getInsts] { expr {[$inst findITerm SI] ne "NULL" ? 1 : [continue]} }]]
verdict [expr {$plain == 0}] "$plain plain flops left beside $scan_flops scan flops"
set lengths {}
set visited 0
set chain_ok 1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    lassign [follow $net] next
    if {$next eq ""} break
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > $scan_flops} break
  }
  set ends [expr {$last ne "" && [to_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]}]
  if {!$ends} {
    set chain_ok 0
    puts "      chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne ""} {
    set sampled [[$last findITerm D] getNet]
    if {$sampled ne "NULL" && [llength [$sampled getBTerms]] > 0} {
      set chain_ok 0
      puts "      chain $chain ends on [$last getName], which samples a port"
    }
  }
  lappend lengths $length
  incr visited $length
}
verdict $chain_ok "$scan_chains chains run from scan_in\[k\] to scan_out\[k\], none ending on a first synchronizer stage"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$visited == $scan_flops && $spread <= 1}] "chain lengths [join $lengths {, }] cover $visited of $scan_flops scan flops"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
