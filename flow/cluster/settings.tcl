# Cluster settings

# Outline
# The first synthesis gave 20,025 cells with 2,779 um2 of standard cells and
# 3,380 flops. The scan swap adds 0.073 um2 a flop (DFFHQNx1 to SDFHx1), so
# 3,025 um2 are placed, and 46% utilization asks for 6,576 um2 of rows.
# The macro row is 8 x 16.72 + 4 x 14.04 + 3 x 1.08 = 193.2 um wide, 193.32 um on
# the site grid, and fixes the core width. Each channel keeps a 2.16 um strip of
# rows along both pin edges, 8 x 2.16 x 84 = 1,452 um2, and the rest of the
# channel is left to the router.
# The block south of the row then needs 5,124 / 193.2 = 26.5 um, so 98 rows of
# 0.27 um, and two more rows of halo under the macros give a core of
# 412 rows (111.24 um). The core sits 1.08 um (four rows) inside the die, which
# is 195.48 x 113.40 um.
# The SRAMs stand flush with the north edge of the core, and their M4 pins meet
# the router's tracks only if that edge lies on the M4 pitch (0.048 um). 1.08 um
# plus 412 rows does (112.32 um), while 413 rows left every pin without access.
set core_margin 1.08
set band_rows 98

# Macro row along the north edge
set macro_master fakeram_256x128
set channel_width 14.04
set back_gap 1.08
set macro_halo 0.54
set channel_strip 2.16

# Ports at the east end of the south edge, clock outermost
set pin_layer M5
set pin_pitch 0.576
set pin_order {
  clk rst fetch_valid fetch_step lane_in result_out
  load_addr load_wdata load_strobe load_write load_read
  load_rdata load_done load_error
  scan_en scan_in scan_out spare_in spare_out
}

# Power grid: M6 straps are the supply pins, repeated by the tile's M8 straps.
# The pitch is 32 rows, 135 M6 tracks and 108 M8 tracks. VDD lies 3.24 um above
# the die's south edge and VSS half a pitch higher, so a cluster placed on a
# multiple of 8.64 um meets the same M8 pattern.
set strap_pitch 8.64
set strap_offset 2.16
set strap_width 0.288
set tap_distance 25

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.60
set place_setup_margin 20
set scan_chains 4

# Clock tree from the clock pin, estimated on M5 wires. SLVT buffers keep the
# insertion delay inside the 250 ps budget, where LVT ones reached 267 ps at SS.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 40

# SRAM clocks: each pair is fed by a repeater chain from the tree net whose arrival
# plus the chain's estimated pace (ps/um) comes nearest to the register mean less
# the lead. A lead of 230 ps picks the root net. The SRAMs then come ahead of
# their launching registers at every corner, which clears the 55 ps input hold.
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_lead 230
set macro_clock_pace 0.4
set macro_clock_step 90

# Repair behind the tree
set cts_setup_margin 15
set cts_hold_margin 5

# Repair on global routes
set route_setup_margin 10
set route_hold_margin 10

# Detailed route, held to the signal layers
set route_bottom_layer M2
set route_top_layer M6

# Fill
source flow/common/fill.tcl

# Kit cells the floorplan names
set tap_master TAPCELL_ASAP7_75t_R

# What the shared stages behind the tree take from the level: the SRAM whose input
# hold they report, the repair's constraints beyond the SDC (none here), and the
# cells the final netlist leaves out (taps and fill, which simulation has no models for)
set sram_master $macro_master
proc level_repair_constraints {} {}
# What the level holds from the first setup repair, and changes in the tree once it is
# built: nothing in the base
proc level_before_repair {} {}
proc level_after_tree {} {}
set netlist_removed_cells [concat $tap_master $fill_cells]

# A speed grade's own settings, sourced over these (make GRADE=...)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
