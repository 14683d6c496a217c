# Tile floorplan

source [file join [file dirname [info script]] session.tcl]
stage_begin 1_floorplan

open_stage ""
read_constraints

set block [ord::get_db_block]

# Find the clusters and their abstract
set clusters {}
foreach name $cluster_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no instance $name" }
    lappend clusters $inst
}
set cluster_master [[lindex $clusters 0] getMaster]
set cluster_width [microns [$cluster_master getWidth]]
set cluster_height [microns [$cluster_master getHeight]]
puts [format "cluster %s: %.3f x %.3f um" [$cluster_master getName] $cluster_width $cluster_height]

set power_rows [strap_rows $cluster_master VDD M6]
set ground_rows [strap_rows $cluster_master VSS M6]
if {[llength $power_rows] < 2 || [llength $ground_rows] < 1} {
    error "floorplan: the cluster abstract has no M6 supply straps"
}
set strap_pitch [expr {[lindex $power_rows 1 0] - [lindex $power_rows 0 0]}]
set strap_width [expr {[lindex $power_rows 0 1] - [lindex $power_rows 0 0]}]
set power_offset [lindex $power_rows 0 0]
set ground_offset [lindex $ground_rows 0 0]
puts [format "cluster M6 straps: pitch %.3f, width %.3f, VDD at %.3f, VSS at %.3f" \
    $strap_pitch $strap_width $power_offset $ground_offset]

# Pick the widest channel within the limit that keeps both cluster rows on the strap pitch
# One M8 pattern then lies over the straps of both rows. A plain 12 um channel would shift the
# north row's straps off that pattern, and the next step of the pitch would exceed the limit.
set row_pitch [expr {floor(($cluster_height + $channel_limit) / $strap_pitch + 1e-6) * $strap_pitch}]
set channel_y [expr {$row_pitch - $cluster_height}]
if {$channel_y <= 0} { error "floorplan: the strap pitch leaves no channel between the cluster rows" }

# Size a square die around the cluster array
set row_height 0.27
set site_width 0.054
set core_width [on_grid [expr {2 * $cluster_width + $channel_limit + 0.1}] $row_height]
set die_side [expr {$core_width + 2 * $core_margin}]
set core_left $core_margin
set core_right [expr {$die_side - $core_margin}]
set core_top [expr {$die_side - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the clusters, east ones mirrored so that every port edge faces the vertical channel
# Each column is moved by less than a track so that the cluster pins land on the tile's tracks.
set pin_box [lindex [[lindex [[$cluster_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_layer [$pin_box getTechLayer]
set pin_center [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_step [microns $track_step]
proc track_gap {x} {
    set offset [expr {fmod($x - $::track_origin, $::track_step)}]
    expr {$offset < 0 ? $offset + $::track_step : $offset}
}
set west_x [expr {$core_left + fmod($track_step - [track_gap [expr {$core_left + $pin_center}]], $track_step)}]
set east_limit [expr {$west_x + $cluster_width + $channel_limit}]
set east_x [expr {$east_limit - [track_gap [expr {$east_limit + $cluster_width - $pin_center}]]}]
set channel_x [expr {$east_x - $west_x - $cluster_width}]
set channel_middle [expr {$west_x + $cluster_width + $channel_x / 2}]
set north_y [expr {$core_top - $cluster_height}]
set south_y [expr {$north_y - $row_pitch}]
set band_height [expr {$south_y - $core_margin}]
foreach inst $clusters location [list \
        [list $west_x $south_y R0] [list $east_x $south_y MY] \
        [list $west_x $north_y R0] [list $east_x $north_y MY]] {
    lassign $location x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
puts [format "die %.3f x %.3f um, band %.3f um, channels %.3f (vertical) and %.3f (horizontal)" \
    $die_side $die_side $band_height $channel_x $channel_y]

# Place the schedule SRAMs in two groups at the foot of the band, pins toward the logic between them
set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $schedule_master} { dict set by_name [$inst getName] $inst }
}
set srams [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
if {[llength $srams] != 5} { error "floorplan: expected 5 schedule SRAMs, found [llength $srams]" }
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_step [on_grid [expr {$sram_width + $schedule_pin_channel}] $site_width]
# The SRAMs' M4 pins meet the router's tracks only with the origin on the M4 pitch (0.048 um), so
# the row is placed on 2.16 um, the first step common to that pitch and the rows.
set sram_y [on_grid [expr {$core_margin + $macro_halo}] 2.16]
set west_x [on_grid [expr {$core_left + $schedule_corner_gap}] $site_width]
# The east group stands flush with the core edge, which would otherwise leave a strip of rows too narrow to use
set east_end [expr {floor(($core_right - $sram_width) / $site_width + 1e-6) * $site_width}]

# SRAMs 0 and 2 serve the west clusters, 1, 3 and 4 the east clusters and the outbound link
set slots [list \
    [list 0 $west_x MY] \
    [list 2 [expr {$west_x + $sram_step}] MY] \
    [list 4 $east_end R0] \
    [list 3 [expr {$east_end - $sram_step}] R0] \
    [list 1 [expr {$east_end - 2 * $sram_step}] R0]]
foreach slot $slots {
    lassign $slot index x orientation
    set inst [lindex $srams $index]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%s at %.3f %.3f %s" [$inst getName] $x $sram_y $orientation]
}
set sram_top [expr {$sram_y + $sram_height}]
set logic_left [expr {$west_x + $sram_step + $sram_width}]
set logic_right [expr {$east_end - 2 * $sram_step}]

# Remove the rows that the top's logic does not reach
# The logic gathers between the SRAM groups and up the middle of the band toward the cluster ports,
# so the band keeps its rows across the full width only up to a strip for the link registers, and a
# column under the vertical channel above that. The vertical channel between the north clusters carries
# no cells. Fewer rows also spare some 2,000 taps and endcaps.
proc cut_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set low_x [expr {round($x1 * $units)}]
    set high_x [expr {round($x2 * $units)}]
    set low_y [expr {round($y1 * $units)}]
    set high_y [expr {round($y2 * $units)}]
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $low_y || [$box yMax] > $high_y} continue
        if {[$box xMax] <= $low_x || [$box xMin] >= $high_x} continue
        set site [$row getSite]
        set site_step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        incr removed
        set west_sites [expr {($low_x - $origin_x) / $site_step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_step
        }
        set east_start [expr {$origin_x + (($high_x - $origin_x + $site_step - 1) / $site_step) * $site_step}]
        set east_sites [expr {($row_end - $east_start) / $site_step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_step
        }
    }
    return $removed
}
set link_top [expr {$sram_top + $macro_halo + $link_strip}]
set column_left [expr {$channel_middle - $logic_column / 2}]
set column_right [expr {$channel_middle + $logic_column / 2}]
set cut [cut_rows_in $core_left $link_top $column_left $south_y]
incr cut [cut_rows_in $column_right $link_top $core_right $south_y]
incr cut [cut_rows_in [expr {$channel_middle - $channel_x}] $north_y [expr {$channel_middle + $channel_x}] $core_top]
puts [format "rows: %d cut, band full width to y = %.2f um, column %.2f to %.2f um above" \
    $cut $link_top $column_left $column_right]

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Links on the side edges of the link strip above the SRAMs, controls and AXI on the south edge between the SRAM groups
set side_low [expr {$sram_top + 4}]
set side_high [expr {$link_top - 4}]
set south_low [expr {$logic_left + 4}]
set south_high [expr {$logic_right - 4}]
set south_pins {}
set link_in {}
set link_out {}
foreach port [$block getBTerms] {
    set name [$port getName]
    switch -regexp -- $name {
        {^link_in} { lappend link_in $name }
        {^link_out} { lappend link_out $name }
        {^(axi_|rst_|step_sync|test_mode|scan_)} { lappend south_pins $name }
    }
}
set_io_pin_constraint -pin_names $link_in -region left:$side_low-$side_high
set_io_pin_constraint -pin_names $link_out -region right:$side_low-$side_high
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high

# The clock enters at the southwest corner, west of the first SRAM
set clock_x [on_grid [expr {$core_left + $schedule_corner_gap / 2}] 0.048]
place_pin -pin_name clk -layer M5 -location [list [expr {$clock_x + 0.012}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

# Check the macros: fixed, on the grid, inside the core, upright or mirrored about the vertical axis
check_macros {R0 MY}

save_stage 1_floorplan
stage_end
