# Macro clock taps

# Disconnect the clock pins of every instance of a macro; returns {instance pin net} lists
proc detach_macro_clocks {master pin} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend detached [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
  puts "clock taps: took [llength $detached] $master clock pins off the tree"
  return $detached
}

# Latest rising arrival of a pin, which the slow corner gives
proc slow_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Mean late latency of the register clock pins
proc mean_register_latency {} {
  # Bring the arrivals up to date
  worst_slack -max
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  expr {$sum / $count}
}

# Drive each group of macro clock pins through a chain of buffers from a tree net, chosen
# so that the group's clock comes `lead` ahead of the register mean at SS. The chain is
# estimated at `pace` ps/um and has a buffer every `step` um, because an unbuffered run
# from an early net arrives late at FF. Instances that share a pin channel form one group.
proc attach_macro_clocks {detached lead pace step buffer_cell} {
  set block [ord::get_db_block]
  set target [expr {[mean_register_latency] - $lead}]
  puts [format "clock taps: register mean %.1f ps, macro target %.1f ps" [expr {$target + $lead}] $target]

  # Candidate taps: outputs of the tree's buffers
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set time [slow_arrival [$inst getName]/[[$iterm getMTerm] getName]]
      if {![string is double -strict $time] || abs($time) > 1e6} continue
      lassign [$iterm getAvgXY] ok x y
      lappend taps [list $net $time $x $y]
    }
  }
  puts "clock taps: [llength $taps] tree nets to choose from"

  set index 0
  foreach {first second} [lsort -dictionary -index 0 $detached] {
    set group [expr {$second eq "" ? [list $first] : [list $first $second]}]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item name pin
      set iterm [[$block findInst $name] findITerm $pin]
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      lappend pins $iterm
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]

    # Pick the tap whose estimated arrival at the group comes nearest to the target
    set best ""
    set best_score 1e12
    foreach tap $taps {
      lassign $tap net time tap_x tap_y
      set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      set score [expr {abs($time + $pace * $distance - $target)}]
      if {$score < $best_score} {
        set best [concat $tap $distance]
        set best_score $score
      }
    }
    lassign $best net time tap_x tap_y distance
    foreach iterm $pins {
      $iterm connect $net
    }
    set names [lmap iterm $pins { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]

    # Buffer at the group, then repeaters back toward the tap
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $names -location $location \
      -buffer_name sram_clock_${index}_0 -net_name sram_clock_${index}_0]
    set chain 1
    set gap $distance
    while {$gap > $step} {
      set share [expr {$step / $gap}]
      set x [expr {$x + ($tap_x - $x) * $share}]
      set y [expr {$y + ($tap_y - $y) * $share}]
      set location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
      set input [get_full_name [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $input] -location $location \
        -buffer_name sram_clock_${index}_$chain -net_name sram_clock_${index}_$chain]
      set gap [expr {$gap - $step}]
      incr chain
    }
    puts [format "clock taps: %s on %s (%.1f ps, %.0f um, %d buffers)" [join $names " "] [$net getName] $time $distance $chain]
    incr index
  }
}

# Count the cells that hold repair added (by name), in all and on the way into a macro
proc count_hold_buffers {stage master} {
  global out_dir
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }

  # Walk back from each macro input through chains of hold cells
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]] || [dict exists $seen [$driver getName]]} break
        dict set seen [$driver getName] 1
        set net [[lindex [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
      }
    }
  }
  set line "$stage hold buffers: $count, of which [dict size $seen] lead into $master inputs"
  set out [open $out_dir/reports/${stage}_hold_buffers.txt w]
  puts $out $line
  close $out
  puts $line
}

# Hold at the data inputs of a macro, worst over the corners; returns the failing count
proc report_macro_hold {master stage} {
  global out_dir
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"]
  set failing 0
  set worst 1e6
  foreach pin $pins {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  set line [format "%s %s inputs: %d of %d miss hold, worst %.1f ps" $stage $master $failing [llength $pins] $worst]
  set out [open $out_dir/reports/${stage}_macro_hold.txt w]
  puts $out $line
  close $out
  puts $line
  return $failing
}
