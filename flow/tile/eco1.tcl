# Tile change of the mid-cycle stop

source flow/tile/settings.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl
source flow/tile/eco_access.tcl

# Registers that the change reads or changes
set issue_valid {u_sequencer.issue_valid$_SDFF_PP0_}
set run {u_control_registers.run$_SDFFE_PP0P_}
set bindings [dict create \
  clk [list clock $issue_valid] \
  step_sync {port step_sync} \
  issue_valid_n [list q $issue_valid] \
  run_n [list q $run] \
  issue_next_eco [list pin $issue_valid D] \
  step_enable_eco {pin u_sequencer.u_step_gate.u_icg ENA} \
  run_next [list pin $run D] \
  run_next_eco [list pin $run D] \
  cycles_enable_eco {pin u_control_registers.u_cycles_gate.u_icg ENA} \
  cancel {pins u_cluster_? spare_in[0]}]

# Bit by bit
for {set bit 0} {$bit < 8} {incr bit} {
  set step "u_sequencer.issue_step\[$bit\]\$_DFF_P_"
  dict set bindings "issue_step_n\[$bit\]" [list q $step]
  dict set bindings "issue_step_next_eco\[$bit\]" [list pin $step D]
  dict set bindings "last_step_n\[$bit\]" [list q "u_control_registers.last_step\[$bit\]\$_SDFF_PP1_"]
  dict set bindings "fetch_address_n\[$bit\]" [list q "u_schedule_fetch.fetch_address\[$bit\]\$_DFF_P_"]
}
set stage_registers {}
for {set stage 1} {$stage <= 4} {incr stage} {
  set register "u_schedule_fetch.stage_valid\[$stage\]\$_SDFF_PP0_"
  lappend stage_registers $register
  dict set bindings "stage_valid_n\[$stage\]" [list q $register]
  dict set bindings "stage_valid_next\[$stage\]" [list pin $register D]
  dict set bindings "stage_valid_next_eco\[$stage\]" [list pin $register D]
}
dict set bindings idle [concat gate $stage_registers]
dict set bindings idle_eco [list loads [concat gate $stage_registers]]
set bindings [bind_register_access $bindings]
for {set bit 0} {$bit < 2} {incr bit} {
  dict set bindings "request_strobe_n\[$bit\]" [list q "u_axi_slave.request_strobe\[$bit\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 9} {incr bit} {
  dict set bindings "request_data_n\[$bit\]" [list q "u_axi_slave.request_data\[$bit\]\$_DFF_P_"]
  set bindings [bind_read_data $bindings read_data_next $bit]
}
foreach bit {16 17} {
  set bindings [bind_read_data $bindings id_next $bit]
}

set registers {stop_marks u_sequencer. stop_step u_sequencer. stopped u_sequencer. step_zero u_schedule_fetch. breakpoint u_control_registers. breakpoint_enable u_control_registers.}
eco_run $::env(ECO_START) $::env(ECO_CELLS) eco1 $bindings $registers $issue_valid
