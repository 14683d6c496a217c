# Tile power grid

source [file join [file dirname [info script]] session.tcl]
stage_begin 2_power_grid

load_stage 1_floorplan
set block [ord::get_db_block]

# Connect every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the cluster straps and where the clusters sit
set cluster [$block findInst [lindex $cluster_names 0]]
set cluster_master [$cluster getMaster]
set power_rows [strap_rows $cluster_master VDD M6]
set ground_rows [strap_rows $cluster_master VSS M6]
set strap_pitch [expr {[lindex $power_rows 1 0] - [lindex $power_rows 0 0]}]
set strap_width [expr {[lindex $power_rows 0 1] - [lindex $power_rows 0 0]}]
set power_low [lindex $power_rows 0 0]
set ground_low [lindex $ground_rows 0 0]
set cluster_y [microns [lindex [$cluster getLocation] 1]]
set core_y [microns [[$block getCoreArea] yMin]]

# Lay the M8 straps over the cluster straps: same pitch and centre lines, VSS at the cluster's distance from VDD
# The M8 straps are wider than the cluster straps, since they carry each cluster's current to the M9 straps.
if {$ground_low > $power_low} {
    set first_net VDD
    set first_low $power_low
    set gap [expr {$ground_low - $power_low - $mesh_horizontal_width}]
} else {
    set first_net VSS
    set first_low $ground_low
    set gap [expr {$power_low - $ground_low - $mesh_horizontal_width}]
}
set order [expr {$first_net eq "VDD" ? {VDD VSS} : {VSS VDD}}]
# The offset of a strap counts to its centre line
set mesh_offset [expr {fmod($cluster_y + $first_low + $strap_width / 2 - $core_y, $strap_pitch)}]
puts [format "M8 straps: pitch %.3f, width %.3f, offset %.3f, %s first" $strap_pitch $mesh_horizontal_width $mesh_offset $first_net]

# Standard-cell grid: rails, M5 straps in the band, then the tile mesh on M8 and M9
define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $band_strap_width -spacing 0.072 -pitch $band_strap_pitch -offset 1.5
add_pdn_stripe -grid tile -layer M8 -nets $order -width $mesh_horizontal_width -spacing $gap \
    -pitch $strap_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid tile -layer M9 -width $mesh_vertical_width \
    -spacing [expr {$mesh_vertical_pitch / 2 - $mesh_vertical_width}] \
    -pitch $mesh_vertical_pitch -offset $mesh_vertical_offset -extend_to_boundary

# Fill the half pitch left at the east core edge with a strap of the other net
# Schedule SRAM 4 stands flush with that edge, past the last VDD strap of the pattern, and drew its
# current along the M8 straps from the strap to the west. The pattern starts with VSS, so even slots are VSS.
set core_box [$block getCoreArea]
set core_left [microns [$core_box xMin]]
set core_right [microns [$core_box xMax]]
set mesh_half_pitch [expr {$mesh_vertical_pitch / 2}]
set last_slot [expr {int(floor(($core_right - $core_left - $mesh_vertical_offset - $mesh_vertical_width / 2) / $mesh_half_pitch))}]
set edge_offset [expr {$mesh_vertical_offset + ($last_slot + 0.5) * $mesh_half_pitch}]
set edge_net [expr {$last_slot % 2 ? "VSS" : "VDD"}]
if {$core_left + $edge_offset + $mesh_vertical_width / 2 <= $core_right} {
    puts [format "M9 edge strap: %s at x = %.2f" $edge_net [expr {$core_left + $edge_offset}]]
    add_pdn_stripe -grid tile -layer M9 -nets $edge_net -width $mesh_vertical_width \
        -pitch $mesh_vertical_pitch -offset $edge_offset -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
# The stack from M5 to M8 lands M6 as tall as the M8 strap is wide (2.0 um), and the deck keeps
# M6 under 0.64 um across its direction (M6.W.2): at most six rows of cuts keep it at 0.45 um.
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.08 -max_rows $m5_m8_max_rows
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# Clusters: via stacks from their M6 straps through M7 to the M8 straps above
# A direct M6 to M8 connect lands M7 along the whole strap and closes M7 over the clusters,
# so the stacks stand on short M7 straps at the M9 pitch instead.
define_pdn_grid -name clusters -macro -cells [$cluster_master getName] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid clusters -layer M7 -width $cluster_m7_width \
    -spacing [expr {$mesh_vertical_pitch / 2 - $cluster_m7_width}] \
    -pitch $mesh_vertical_pitch -offset [expr {$mesh_vertical_pitch / 4}]
# Add a stack of each net at the middle of the cluster
# The IR solver takes a block's current in at the middle of each supply pin strap, so without a stack
# there that current ran some 5 um along the thin M6 strap to the nearest one.
set cluster_middle [expr {[microns [$cluster_master getWidth]] / 2}]
add_pdn_stripe -grid clusters -layer M7 -nets VDD -width $cluster_m7_width -pitch $mesh_vertical_pitch \
    -offset [expr {$cluster_middle - $cluster_middle_gap / 2 - $cluster_m7_width / 2}] -number_of_straps 1
add_pdn_stripe -grid clusters -layer M7 -nets VSS -width $cluster_m7_width -pitch $mesh_vertical_pitch \
    -offset [expr {$cluster_middle + $cluster_middle_gap / 2 + $cluster_m7_width / 2}] -number_of_straps 1
add_pdn_connect -grid clusters -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid clusters -layers {M7 M8} -cut_pitch 0.08

# SRAMs: M5 straps across their M4 supply pins, joined to the M8 straps
# The grid's halo is half the row cut-out, so that the band's M5 straps still reach the first rail past it.
set sram_grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name srams -macro -cells $schedule_master -voltage_domains CORE \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid srams -layer M5 -width $band_strap_width -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.08 -max_rows $m5_m8_max_rows

pdngen

# Check that an M8 strap covers every cluster strap
set covered 0
set missing 0
set mesh {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend mesh [list $net_name [$box yMin] [$box yMax]]
        }
    }
}
foreach name $cluster_names {
    set inst [$block findInst $name]
    set y [lindex [$inst getLocation] 1]
    foreach net_name {VDD VSS} {
        foreach row [strap_rows [$inst getMaster] $net_name M6] {
            set low [expr {$y + round([lindex $row 0] * [$block getDefUnits])}]
            set high [expr {$y + round([lindex $row 1] * [$block getDefUnits])}]
            set hit 0
            foreach strap $mesh {
                lassign $strap strap_net strap_low strap_high
                if {$strap_net eq $net_name && $strap_low <= $low && $strap_high >= $high} { set hit 1; break }
            }
            if {$hit} { incr covered } else { incr missing }
        }
    }
}
puts "cluster straps under an M8 strap: $covered, without: $missing"
if {$missing} { error "power: $missing cluster straps have no M8 strap above them" }

check_supplies {VDD VSS}

save_stage 2_power_grid
stage_end
