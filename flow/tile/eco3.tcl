# Tile change of the single-step advance, in metal alone

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/spare_change.tcl
source $::env(FUNCTION_NETS)
set spare_change_prefix eco3

read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Existing nets that the change reads
set signals [dict create \
  reset {function reset same} \
  reset_n {function reset inverse} \
  write_0_n {function breakpoint_write_0 inverse} \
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
# each bit's and-or takes the old next state's inverted net as it stands and the decode
# one gate ahead, and each select is built twice, for two groups of four bits, to keep its
# load small. The bits come first, so that the selects take the spares nearest to them.

# Bits whose increment is at hand inverted: an or-and of the inverted terms
foreach bit {3 4 5 6} group {a a b b} {
  lappend gates [list step_next_$bit oai22 \
    [list A1 take_n_$group A2 increment_n_$bit B1 update_$group B2 step_n_$bit] step_next_$bit]
}

# Bits whose increment is at hand: an and-or of the inverted resume step and the old next
# state's inverted net
foreach bit {0 1 2 7} group {a a b b} {
  lappend gates [list step_next_$bit aoi22 \
    [list A1 update_$group A2 resume_n_$bit B1 update_n_$group B2 step_n_$bit] step_next_$bit]
}

# The selects, each beside the gates that read it
foreach group {a b} {
  lappend gates \
    [list update_$group and2 {A ready B write_decode} update_$group] \
    [list update_n_$group nand2 {A ready B write_decode} update_n_$group] \
    [list take_n_$group nand2 {A ready_final B write_decode} take_n_$group]
}

# The decode's own gate is weak, so the six selects take it through the strong buffer
lappend gates {write_decode buf {A write_0_n} write_decode}
lappend gates \
  {ready_final nor2 {A idle_final B reset} ready_final} \
  {ready nor2 {A idle B reset} ready} \
  {idle_final or2 {A idle B final_step} idle_final} \
  {idle or2 {A stopped_n B advance_n} idle} \
  {increment_6 xor2 {A issue_n_6 B carry_6} increment_n_6}

# The inverted resume step of the and-or bits, early and placed last
foreach bit {0 1 2 7} {
  lappend gates [list resume_n_$bit nand2 [list A not_final B increment_$bit] resume_n_$bit]
}
lappend gates {not_final inv {A final_step} not_final}

# Read ADVANCE in bit 9 of BREAKPOINT
lappend gates \
  {read_hit nor2 {A access_n B advance_n} read_advance} \
  {read_9 or2 {A read_9 B read_advance} read_next_9}

# Base pins that move onto the change's signals: the breakpoint's next state, read data bit
# 9, and version bit 0 back on the net that revision A reads (ID version 3)
set loads {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend loads [list "u_control_registers.breakpoint\[$bit\]\$_SDFFE_PP0P_" D step_next_$bit]
}
lappend loads {u_core_access.read_data[9]$_DFF_P_ D read_next_9} {u_core_access.read_data[16]$_DFF_P_ D identity_16}

set touched [spare_change_apply $signals $gates $loads]

# Route only the changed nets, and save the stage that the finish reads
spare_change_route $touched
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
close $report
save_stage 9_detail_route
