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
set mesh_vertical_width 1.6
set cluster_m7_width 0.544
set band_strap_pitch 10.8
set band_strap_width 0.12

# Placement
set place_density 0.60
set scan_chains 4

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
