# Cluster constraints, functional mode

# Core clock, in ps like every time here
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the cell derate and its setup
# and hold checks 10% (55 ps of hold for the library's 50).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Port environment, loads in fF
# scan_en stays free and is timed like any input, so that placement and repair
# see the shift paths. The shift mode holds it at 1.
set data_inputs [get_ports {rst fetch_valid fetch_step[*] lane_in[*] load_addr[*] load_wdata[*] load_strobe[*] load_write load_read scan_en scan_in[*] spare_in[*]}]
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs leave top registers across the tile, 511 ps before the first register
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# result_out feeds the top's 96-to-1 network select before its register
set_output_delay {*}$outside -max 700 [get_ports {result_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_out[*]}]

# Other outputs cross the tile to a top register
set other_outputs [get_ports {load_rdata[*] load_done load_error scan_out[*] spare_out[*]}]
set_output_delay {*}$outside -max 600 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
