# Register access bindings of the tile's changes

# Both changes decode a register access as the access engine does and answer it
# through the engine's response and read data registers
proc bind_register_access {bindings} {
  dict set bindings core_reset_n {q u_reset_control.core_reset$_DFF_P_}
  dict set bindings aborted_n {q u_core_access.aborted$_SDFFE_PP1P_}
  dict set bindings request_write_n {q u_axi_slave.request_write$_SDFF_PP0_}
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
  return $bindings
}

# A read data register's input, before and after the change
proc bind_read_data {bindings name bit} {
  dict set bindings "${name}\[$bit\]" [list pin "u_core_access.read_data\[$bit\]\$_DFF_P_" D]
  dict set bindings "${name}_eco\[$bit\]" [list pin "u_core_access.read_data\[$bit\]\$_DFF_P_" D]
  return $bindings
}
