# Cluster settings of the 1.0 GHz grade, sourced over the base's (make GRADE=1g)
# The outline, macros, pins, supply straps and chain order are the base's: the grade is a
# drop-in. What the grade changes is below, with the run that showed the need.

# SRAM input hold (design review G4). The SRAMs meet their 55 ps input hold at FF by
# their clock's lead over the launching registers, with a few picoseconds to spare. In
# the first run of the grade with the base's settings, the setup repair at placement
# made 82 of the 1,327 cells between those registers and the SRAM inputs SLVT (9 in the
# base), their paths grew short, and hold repair put 151 buffers on SRAM inputs (32 in
# the base). The setup paths into the SRAMs had 188 ps to spare, so the cells whose every
# path ends at an SRAM input keep the cells that synthesis gave them.
proc sram_data_inputs {} {
  set data_inputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend data_inputs $pin
    }
  }
  return $data_inputs
}

proc level_before_repair {} {
  set data_inputs [sram_data_inputs]
  set held 0
  foreach cell [get_fanin -to $data_inputs -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    set only_srams 1
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      if {[get_property [get_cells -of_objects $end] ref_name] ne $::sram_master} {
        set only_srams 0
        break
      }
    }
    if {$only_srams} {
      set_dont_touch $cell
      incr held
    }
  }
  puts "grade: $held cells that feed only SRAM inputs keep their cells"
}

# The launching registers' clock. In the second run, with the cells above held, the tree
# came out faster at the launching registers than the base's (mean 117.2 ps at FF, base
# 128.7 ps; earliest 105.3 ps, base 122.2 ps), their lead over the SRAM clocks fell from
# 30 to 21 ps, and hold repair put 181 buffers on SRAM inputs. Once the tree is built,
# each leaf whose launching registers' earliest arrival at FF lies under the base's mean
# (make sram-launch on the base) takes a buffer ahead of those registers, in up to two
# rounds. The third run delayed 75 leaves so, which met the base's arrival (mean 129.3 ps,
# earliest 122.5 ps) and cut the SRAM hold buffers to 69, but took the insertion at SS to
# 250.7 ps, over the cluster's 250: a leaf whose latest arrival at SS already stands above
# sram_launch_ss_cap is left as it is. With the spare cells the same delays took two leaves
# to 250.7 and 252.7 ps, and the cap came down from 228 to 218 ps.
set sram_launch_floor 128.7
set sram_launch_ss_cap 218
set sram_launch_delay_cell BUFx4f_ASAP7_75t_SL
proc level_after_tree {} {
  set registers {}
  foreach cell [get_fanin -to [sram_data_inputs] -startpoints_only -flat -only_cells] {
    if {[get_full_name $cell] ne "" && [get_property $cell is_sequential]} {
      lappend registers $cell
    }
  }
  set delayed 0
  foreach round {1 2} {
    estimate_parasitics -placement
    set leaves [dict create]
    foreach cell $registers {
      set pin [get_pins -of_objects $cell -filter "is_clock"]
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {net pins} $leaves {
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_min_rise }]]
      set latest [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] { get_property $pin arrival_max_rise }]]
      if {$earliest >= $::sram_launch_floor || $latest > $::sram_launch_ss_cap} continue
      set xs {}
      set ys {}
      foreach pin $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
      insert_buffer -buffer_cell $::sram_launch_delay_cell -load_pins [lmap pin $pins { get_full_name $pin }] \
        -location $location -buffer_name sram_launch_delay_${round}_$index -net_name sram_launch_delay_${round}_$index
      incr index
      incr delayed
    }
    puts [format "grade: round %d delays %d launching leaves under %.1f ps at FF" $round $index $::sram_launch_floor]
  }
  estimate_parasitics -placement
  set arrivals [lmap cell $registers { get_property [get_pins -of_objects $cell -filter "is_clock"] arrival_min_rise }]
  puts [format "grade: launching registers' clock at FF, earliest %.1f ps, mean %.1f ps, after %d delays" \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $delayed]
}

# Spare cells for metal-only changes: 20 islands, 1% of the cells, on a grid of 6 x 2 over
# the processor block and two in each pin channel, so that every placed cell is within 25 um
# of one. Centres in um; each island's cells take the free sites nearest to it. The channel
# islands carry no flops, since flops there would stretch the clock tree over the channels.
source flow/common/spares.tcl
set spare_islands {}
foreach x {16 48 80 112 144 176} {
  foreach y {8 21} {
    lappend spare_islands [list $x $y]
  }
}
foreach x {24.84 73.44 122.04 170.64} {
  foreach y {50 90} {
    lappend spare_islands [list $x $y logic]
  }
}

# The spare flops take the ungated root's clock once the tree is built, each island's pair
# behind a buffer of its own, tapped within 40 um where it arrives with the register mean. With the tree
# builder taking them as sinks, every register came 8 ps later in the tree and the insertion
# reached 256.0 ps at SS after routing, over the cluster's 250 ps; the root's own leaves
# that carry registers alone are few and lie 100 um and more from the islands.
set spare_clock_buffer BUFx4f_ASAP7_75t_SL
set spare_clock_lead 10
set spare_clock_delay 28
set spare_clock_reach 40

# Hold margin of the repair on global routes. With 10 ps the routed grade cluster read
# +2.2 ps at FF and sign-off's extraction -1.2 ps on the scan input to the first chain flop.
set route_hold_margin 15
