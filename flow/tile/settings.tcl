# Tile layout settings

# Cluster array
set cluster_names {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3}
set channel_limit 12.0
set core_margin 2.16

# Schedule SRAMs
set schedule_master fakeram_256x128
set schedule_pin_channel 15.0
set schedule_corner_gap 10.0

# Rows of the band: a full-width strip above the SRAMs for the links, and a column up the middle
set link_strip 30.0
set logic_column 130.0

# Row cut-outs around every macro, and the kit's taps
set macro_halo 1.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Tile power mesh
set mesh_vertical_pitch 21.6
set mesh_vertical_width 2.0
set mesh_vertical_offset 5.4
set mesh_horizontal_width 2.0
set cluster_m7_width 0.544
set cluster_middle_gap 0.6
set band_strap_pitch 10.8
set band_strap_width 0.12
set m5_m8_max_rows 6

# Placement
set place_density 0.60
set scan_chains 4

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Clock trunk from the corner pin: north past the west SRAMs, east along the band at this
# height, then up the vertical channel to the hub between the four cluster clock pins
set clock_wire_layer M5
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_height 100.0
set clock_trunk_step 60.0

# The top's register tree hangs on a tap at the foot of the vertical channel, behind a delay
# line that brings its mean to the cluster registers' arrival, which is the pin's arrival plus
# the latency in the cluster's timing view
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 40
# The delay line is SLVT like the rest of the tree, so that it scales alike from SS to FF
set clock_delay_buffer BUFx4f_ASAP7_75t_SL
set clock_delay_limit 16

# Schedule SRAM clocks, early on the register tree for their input hold
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_lead 150
set macro_clock_pace 0.4
set macro_clock_step 90

# Repair behind the tree and on global routes
set cts_setup_margin 15
set cts_hold_margin 5
set route_setup_margin 10
set route_hold_margin 10

# Hold margin of the AXI outputs, against their own clock's mean, in every repair behind the tree
# In shift mode these ports are timed on clk against the mean of every register. Flat at FF that mean
# is the cluster registers', some 75 ps after the AXI registers, which the top's own timing cannot see.
set axi_output_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
set axi_output_hold_margin 45

# Detailed route, held to the signal layers under the mesh, and fill
set route_bottom_layer M2
set route_top_layer M7
source flow/common/fill.tcl

# AXI clock gate, moved to an earlier tap when its registers trail the core registers by more than this
set divider_gate u_clock_divider.u_clock_gate
set divider_tolerance 15

# What the shared stages behind the tree take from the level: the SRAM whose input
# hold they report, the repair's constraints beyond the SDC, and the cells the final
# netlist leaves out. The repair frees scan_en, whose tree the case analysis would
# make a constant that it does not repair, while sign-off's timer finds its slew.
set sram_master $schedule_master
proc level_repair_constraints {} {
    set_output_delay {*}[at_mean_arrival axi_clk] -min -$::axi_output_hold_margin [get_ports $::axi_output_ports]
    unset_case_analysis [get_ports scan_en]
}
set netlist_removed_cells $tap_master

# A speed grade's own settings, sourced over these (make GRADE=...)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
