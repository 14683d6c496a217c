# Cluster change of the mid-cycle stop

source flow/cluster/settings.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl

# Bind the change's ports to the routed cluster
set valid_registers {input_valid$_SDFF_PP0_ read_valid$_SDFF_PP0_ decode_valid$_SDFF_PP0_ execute_valid$_SDFF_PP0_}
set bindings [dict create \
  clk {clock execute_valid$_SDFF_PP0_} \
  spare_in_0 {port spare_in[0]} \
  execute_valid_n {q execute_valid$_SDFF_PP0_} \
  execute_step_n {loads {q execute_valid$_SDFF_PP0_}}]
foreach bit {0 1 2 3} register $valid_registers {
  dict set bindings "valid_next\[$bit\]" [list pin $register D]
  dict set bindings "valid_next_eco\[$bit\]" [list pin $register D]
}

eco_run $::env(ECO_START) $::env(ECO_CELLS) eco1 $bindings {cancel ""} {execute_valid$_SDFF_PP0_}
