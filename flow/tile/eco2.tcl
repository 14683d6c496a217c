# Tile change of the sticky stop flag

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl
source flow/tile/eco_access.tcl

set run {u_control_registers.run$_SDFFE_PP0P_}
set bindings [dict create \
  clk [list clock $run] \
  stop_n {q u_sequencer.stop_marks[4]*} \
  request_strobe_n {q u_axi_slave.request_strobe[0]$_DFF_P_} \
  request_data_n {q u_axi_slave.request_data[0]$_DFF_P_} \
  flag_next {pin u_core_access.read_data[0]$_DFF_P_ D} \
  flag_next_eco {pin u_core_access.read_data[0]$_DFF_P_ D}]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set bindings "stop_step_n\[$bit\]" [list q "u_sequencer.stop_step\[$bit\]*"]
}
for {set bit 8} {$bit < 16} {incr bit} {
  set bindings [bind_read_data $bindings step_next $bit]
}
set bindings [bind_register_access $bindings]

eco_run $::env(ECO_START) $::env(ECO_CELLS) eco2 $bindings {stop_flag u_control_registers.} $run
