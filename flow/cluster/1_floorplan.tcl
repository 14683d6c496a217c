# Cluster floorplan

source flow/common/open.tcl
source flow/common/checks.tcl
source flow/cluster/settings.tcl
open_stage ""
read_constraints

# Find the core site and the macros
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  foreach site [$lib getSites] {
    if {[$site getClass] eq "CORE"} {
      set core_site $site
    }
  }
}
set site_width [ord::dbu_to_microns [$core_site getWidth]]
set row_height [ord::dbu_to_microns [$core_site getHeight]]
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  $inst getName
}]]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
puts "floorplan: [llength $macros] x $macro_master, $macro_width x $macro_height um"

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Lay out the macro row: mirrored pairs around a pin channel, pairs back to back
set macro_x {}
set x 0.0
for {set index 0} {$index < [llength $macros]} {incr index} {
  lappend macro_x [snap_up $x $site_width]
  set x [expr {[lindex $macro_x end] + $macro_width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $channel_width}]
  } elseif {$index < [llength $macros] - 1} {
    set x [expr {$x + $back_gap}]
  }
}
set core_width [snap_up $x $site_width]
set halo_rows [expr {int(ceil($macro_halo / $row_height - 1e-9))}]
set macro_rows [expr {int(ceil($macro_height / $row_height - 1e-9))}]
set core_height [expr {($band_rows + $halo_rows + $macro_rows) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Make the die, rows and tracks
initialize_floorplan -site [$core_site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Stand the macros flush with the north edge of the core; even ones mirrored
set macro_y [expr {$core_margin + $core_height - $macro_height}]
set index 0
foreach name $macros x $macro_x {
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [expr {$core_margin + $x}] $macro_y] -orientation $orient -exact
  incr index
}

# Keep the middle of each pin channel for the router
for {set index 0} {$index < [llength $macros]} {incr index 2} {
  set left [expr {$core_margin + [lindex $macro_x $index] + $macro_width + $macro_halo + $channel_strip}]
  set right [expr {$core_margin + [lindex $macro_x [expr {$index + 1}]] - $macro_halo - $channel_strip}]
  create_blockage -region [list $left $macro_y $right [expr {$core_margin + $core_height}]]
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the ports from the east end of the south edge, westward
set pins {}
foreach group $pin_order {
  set bits [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne $group && ![string match "$group\\\[*" $name]} continue
    set name
  }]
  lappend pins {*}[lsort -dictionary $bits]
}
set placed [llength $pins]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: pin order covers $placed of [llength [$block getBTerms]] ports"
}
set x [expr {$core_margin + $core_width - 1.0}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x - $pin_pitch}]
}
puts [format "floorplan: %d pins from x = %.2f to %.2f um" $placed [expr {$core_margin + $core_width - 1.0}] [expr {$x + $pin_pitch}]]

# Check and save
check_macros {R0 MY}
save_stage 1_floorplan
