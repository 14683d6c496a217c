# Tile constraints, scan shift

# Core clock, slowed for the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode high so that clk also clocks the AXI domain through the divider's clock gate
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays take twice the cell derate and its setup
# and hold checks 10% (55 ps of hold for the library's 50).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, which the tester holds or observes on the same clock
set functional_inputs [get_ports {step_sync axi_phase link_in[*] axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set functional_outputs [get_ports {link_out[*] axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Resets
# Each reset gets a zero input delay on its own clock only so that the timer has a start point.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$outside 0 [get_ports rst_axi_n]
# rst_n is asynchronous and enters only the core reset synchronizer. Bound its wire to one functional core cycle.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# The synchronizer accepts an rst_n edge at any time, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]
# rst_axi_n is asynchronous and enters only the AXI reset synchronizer. Bound its wire to one functional core cycle.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_axi_n]
# The synchronizer accepts an rst_axi_n edge at any time, so no hold check applies.
set_false_path -hold -from [get_ports rst_axi_n]
