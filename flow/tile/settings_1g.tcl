# Tile settings of the 1.0 GHz grade, sourced over the base's (make GRADE=1g)
# The outline, cluster places, macros, pins, M8 and M9 straps and chain order are the base's:
# the grade is a drop-in. What the grade changes is below, with the run that showed the need.

# Revision B's margin in the base (design review G2). Revision B's changes lengthen the
# paths into the access engine's read data and response, run, and the fetch stages, and
# add nothing to the base cells on them, since every base cell stays as it is. At 900 MHz
# the changes cost these groups' worst slack 161, 86, 171 and 156 ps (make eco-paths on
# release 1.0: read data 193.1 to 32.6 ps, response 361.6 to 276.0, run 430.5 to 259.3,
# fetch stages 734.6 to 578.4). The grade's repairs behind the tree give each group that
# margin in the base, as added setup uncertainty on its registers' clock pins; the
# sequencer's issue registers cost nothing (188.7 to 236.0 ps) and keep none.
set eco_margins {
  u_core_access.read_data* 161
  u_core_access.response* 86
  u_control_registers.run* 171
  u_schedule_fetch.stage_valid* 156
}
if {![llength [info procs base_repair_constraints]]} {
  rename level_repair_constraints base_repair_constraints
}
set axi_input_hold_margin 15
proc level_repair_constraints {} {
  base_repair_constraints

  # Hold the nets between the ports and their buffers. With the spare cells in, the repair
  # behind the tree took out the buffer at step_sync, and the port drove a gate.
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    $net setDoNotTouch 1
    incr held
  }
  puts "grade: $held port nets held from repair"

  # Give the AXI inputs hold margin against their own clock's mean. In shift mode they are
  # timed on clk against the mean of every register, and with the spare cells in the layout
  # sign-off read -3.8 ps of hold at FF there on axi_awaddr[13].
  set_input_delay {*}[at_mean_arrival axi_clk] -min -$::axi_input_hold_margin \
    [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
  foreach {pattern margin} $::eco_margins {
    set pins [get_pins $pattern/CLK]
    if {![llength $pins]} {
      error "grade: no register clock pin matches $pattern"
    }
    set_clock_uncertainty -setup [expr {33 + $margin}] $pins
  }
  puts "grade: revision B's margins on [expr {[llength $::eco_margins] / 2}] groups of the base's registers"
}

# Spare cells for metal-only changes: 19 islands of 14 cells. A grid of 5 x 2 over the band,
# with its middle island of the upper row given as five packed around the sequencer's and
# the control registers' flops, where the debug features' changes land, two in the column,
# one by the clock hub in the vertical channel and two in the rows by the north clusters'
# ports. Every placed cell is then within about 50 um of an island. Centres in um.
# With two islands by the control registers, revision C's change took spares 60 um away and
# missed setup by 545 ps on the long wires of the weak spare gates; with five 10 to 25 um
# apart, its write decode still crossed 20 um or more between gates.
source flow/common/spares.tcl
set spare_islands {
  {40 30} {125 30} {210 30} {295 30} {380 30}
  {40 92} {125 92} {295 92} {380 92}
  {232 80} {224 78} {240 80} {232 71} {236 89}
  {170 150} {240 150}
  {204 232}
  {165 288} {245 288}
}


# Revision B's change buffers its wires every 100 um at most. Its repair, on placement
# estimates, left the cancel to the north clusters on one buffer over some 200 um, which
# sign-off's extraction read at 304.6 ps of slew at u_cluster_2/spare_in[0] (limit 302.4 ps),
# and at 316.0 ps with 10% of each slew limit kept in hand.
set eco_max_wire_length 100
