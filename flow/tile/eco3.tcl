# Tile change of the single-step advance, in metal alone

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/spare_change.tcl
source $::env(FUNCTION_NETS)
set spare_change_prefix eco3
spare_change_open

# Existing nets that the change reads
set signals [dict create \
  reset {function reset same} \
  reset_n {function reset inverse} \
  access {function breakpoint_access same} \
  write_n {q u_axi_slave.request_write$_SDFF_PP0_} \
  strobe_0_n {q u_axi_slave.request_strobe[0]$_DFF_P_} \
  write_1 {function breakpoint_write_1 same} \
  write_1_n {function breakpoint_write_1 inverse} \
  data_9_n {q u_axi_slave.request_data[9]$_DFF_P_} \
  stopped_n {q u_sequencer.stopped$_SDFFE_PP0P_} \
  final_step {function final_step same} \
  access_n {function breakpoint_access inverse} \
  carry_6 {function carry_6 same} \
  read_9 {pin u_core_access.read_data[9]$_DFF_P_ D} \
  identity_16 {function identity_16 same} \
  issue_n_6 {q u_sequencer.issue_step[6]$_DFF_P_} \
  increment_0 {q u_sequencer.issue_step[0]$_DFF_P_}]
foreach bit {1 2 7} {
  dict set signals increment_$bit [list function increment_$bit same]
}
foreach bit {3 4 5} {
  dict set signals increment_n_$bit [list function increment_$bit inverse]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set signals step_$bit [list function step_next_$bit same]
  dict set signals step_n_$bit [list function step_next_$bit inverse]
}

# ADVANCE: a spare flop, reset to 0, loaded from byte 1 of a BREAKPOINT write
set gates {
  {advance flop {D advance_next} advance_n}
  {advance_mux oai22 {A1 write_1 A2 advance_n B1 write_1_n B2 data_9_n} advance_load}
  {advance_reset and2 {A advance_load B reset_n} advance_next}
}

# STEP takes the resume step while stopped with ADVANCE set, unless reset or a write of
# byte 0 lands at the same edge. The old next state and the write decode come late, so
# each bit's and-or takes the old next state as it stands, inverted where its increment is
# at hand inverted, and the decode one gate ahead. The selects are built for each group of
# up to four bits whose registers stand together, to keep their loads and wires small: a
# bit whose register stands more than 20 um from the registers' median gets a group of its
# own. The bits come first, so that the selects take the spares nearest to them.
set xs {}
set ys {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [[spare_instance "u_control_registers.breakpoint\[$bit\]\$_SDFFE_PP0P_"] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set median_x [lindex [lsort -integer $xs] 4]
set median_y [lindex [lsort -integer $ys] 4]
set groups [dict create]
set near {}
for {set bit 0} {$bit < 8} {incr bit} {
  set distance [expr {abs([lindex $xs $bit] - $median_x) + abs([lindex $ys $bit] - $median_y)}]
  if {$distance > [ord::microns_to_dbu 20.0]} {
    dict set groups $bit "far_$bit"
  } else {
    lappend near $bit
  }
}
foreach bit $near {
  dict set groups $bit [expr {[lsearch $near $bit] < [llength $near] / 2 ? "a" : "b"}]
}
puts "change: bit groups $groups"

# Bits whose increment is at hand inverted: an or-and of the inverted terms
foreach bit {3 4 5 6} {
  set group [dict get $groups $bit]
  lappend gates [list step_next_$bit oai22 \
    [list A1 take_n_$group A2 increment_n_$bit B1 update_$group B2 step_n_$bit] step_next_$bit]
}

# Bits whose increment is at hand: an and-or of the resume step and the old next state,
# inverted again
foreach bit {0 1 2 7} {
  set group [dict get $groups $bit]
  lappend gates \
    [list step_next_n_$bit aoi22 [list A1 take_$group A2 increment_$bit B1 update_n_$group B2 step_$bit] step_next_n_$bit] \
    [list step_next_$bit inv [list A step_next_n_$bit] step_next_$bit]
}

# The selects of each group, beside the gates that read them. They take the write decode
# through a strong buffer: one for the groups that stand together, one for each bit apart.
foreach group [lsort -unique [dict values $groups]] {
  set decode [expr {[string match far_* $group] ? "write_decode_$group" : "write_decode"}]
  if {[llength [lmap bit {0 1 2 7} { expr {[dict get $groups $bit] eq $group ? $bit : [continue]} }]]} {
    lappend gates \
      [list take_$group and2 [list A ready_final B $decode] take_$group] \
      [list update_n_$group nand2 [list A ready B $decode] update_n_$group]
  }
  if {[llength [lmap bit {3 4 5 6} { expr {[dict get $groups $bit] eq $group ? $bit : [continue]} }]]} {
    lappend gates \
      [list take_n_$group nand2 [list A ready_final B $decode] take_n_$group] \
      [list update_$group and2 [list A ready B $decode] update_$group]
  }
  if {$decode ne "write_decode"} {
    lappend gates [list $decode buf {A write_0_n} $decode]
  }
}
lappend gates {write_decode buf {A write_0_n} write_decode}

# The byte 0 write decode, formed again from the register decode and the request's write
# and strobe, which come early: revision B's own decode net passes two more gates
lappend gates \
  {write_0_n nand2 {A access B write_strobe} write_0_n} \
  {write_strobe nor2 {A write_n B strobe_0_n} write_strobe}
lappend gates \
  {ready_final nor2 {A idle_final B reset} ready_final} \
  {ready nor2 {A idle B reset} ready} \
  {idle_final or2 {A idle B final_step} idle_final} \
  {idle or2 {A stopped_n B advance_b} idle} \
  {increment_6 xor2 {A issue_n_6 B carry_6} increment_n_6}

# The flop's own output feeds its mux and the scan chain; the rest read it through a buffer
lappend gates {advance_buffer buf {A advance_n} advance_b}

# Read ADVANCE in bit 9 of BREAKPOINT
lappend gates \
  {read_hit nor2 {A access_n B advance_b} read_advance} \
  {read_9 or2 {A read_9 B read_advance} read_next_9}

# Base pins that move onto the change's signals: the breakpoint's next state, read data bit
# 9, and version bit 0 back on the net that revision A reads (ID version 3)
set loads {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend loads [list "u_control_registers.breakpoint\[$bit\]\$_SDFFE_PP0P_" D step_next_$bit]
}
lappend loads {u_core_access.read_data[9]$_DFF_P_ D read_next_9} {u_core_access.read_data[16]$_DFF_P_ D identity_16}

set touched [spare_change_apply $signals $gates $loads]

# Route only the changed nets, report them, and save the stage that the finish reads
spare_change_route $touched
spare_change_report $touched
save_stage 9_detail_route
