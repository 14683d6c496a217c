# Tile constraints, functional mode, 1.0 GHz grade

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The AXI clock is generated on the divider's clock gate, which passes every second core pulse,
# so it rises on core edges 1, 5, 9 and falls on edges 2, 6, 10.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_clock_gate/GCLK]
set_clock_uncertainty -setup 33 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Hold test_mode low so that the AXI domain runs on the divided clock
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because no chain shifts in functional operation
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Chip-level controls
set controls [get_ports {step_sync axi_phase}]
set_input_delay {*}$core_outside -max 500 $controls
set_input_delay {*}$core_outside -min 0 $controls

# Links to the neighbouring tiles
set_input_delay {*}$core_outside -max 400 [get_ports {link_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {link_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {link_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {link_out[*]}]

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports; scan_out carries data only in shift mode, so in this mode it keeps
# only a token outside budget of 100 ps
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# Each reset gets a zero input delay on its own clock only so that the timer has a start point.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports rst_axi_n]
# rst_n is asynchronous and enters only the core reset synchronizer. Bound its wire to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# The synchronizer accepts an rst_n edge at any time, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]
# rst_axi_n is asynchronous and enters only the AXI reset synchronizer. Bound its wire to one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_axi_n]
# The synchronizer accepts an rst_axi_n edge at any time, so no hold check applies.
set_false_path -hold -from [get_ports rst_axi_n]
