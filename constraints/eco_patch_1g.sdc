# Engineering-change cells, synthesized alone before they are placed in the layout, 1.0 GHz grade

# Core clock, in ps
create_clock -name clk -period 1000 [get_ports clk]

# The cells sit between existing registers, so each side gets a third of the cycle
set_input_delay 333 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 333 -clock clk [all_outputs]
set_load 5 [all_outputs]

# step_sync comes from the chip with 500 ps of the cycle spent, and the step gate that it
# enables is clocked early, so it takes most of the cycle outside
if {[llength [get_ports -quiet step_sync]]} {
  set_input_delay 720 -clock clk [get_ports step_sync]
}
