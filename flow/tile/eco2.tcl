# Tile change of the sticky stop flag

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl

set run {u_control_registers.run$_SDFFE_PP0P_}
set bindings [dict create \
  clk [list clock $run] \
  core_reset_n {q u_reset_control.core_reset$_DFF_P_} \
  stop_n {q u_sequencer.stop_marks[4]*} \
  aborted_n {q u_core_access.aborted$_SDFFE_PP1P_} \
  request_write_n {q u_axi_slave.request_write$_SDFF_PP0_} \
  request_strobe_n {q u_axi_slave.request_strobe[0]$_DFF_P_} \
  request_data_n {q u_axi_slave.request_data[0]$_DFF_P_} \
  flag_next {pin u_core_access.read_data[0]$_DFF_P_ D} \
  flag_next_eco {pin u_core_access.read_data[0]$_DFF_P_ D}]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set bindings "stop_step_n\[$bit\]" [list q "u_sequencer.stop_step\[$bit\]*"]
}
for {set bit 8} {$bit < 16} {incr bit} {
  dict set bindings "step_next\[$bit\]" [list pin "u_core_access.read_data\[$bit\]\$_DFF_P_" D]
  dict set bindings "step_next_eco\[$bit\]" [list pin "u_core_access.read_data\[$bit\]\$_DFF_P_" D]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set bindings "axi_state_n\[$bit\]" [list q "u_axi_slave.state\[$bit\]\$_SDFFE_PP0P_"]
  dict set bindings "response_next\[$bit\]" [list pin "u_core_access.response\[$bit\]\$_DFF_P_" D]
  dict set bindings "response_next_eco\[$bit\]" [list pin "u_core_access.response\[$bit\]\$_DFF_P_" D]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set bindings "access_state_n\[$bit\]" [list q "u_core_access.state\[$bit\]\$_SDFFE_PP0P_"]
}
for {set bit 2} {$bit < 20} {incr bit} {
  dict set bindings "request_address_n\[$bit\]" [list q "u_axi_slave.request_address\[$bit\]\$_DFF_P_"]
}

eco_run $::env(ECO_START) $::env(ECO_CELLS) eco2 $bindings {stop_flag u_control_registers.} $run
