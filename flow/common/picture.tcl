# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Hide the power mesh and the named layers, which cover the placement at this size
set options {}
set hidden [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : ""}]
foreach control [concat {Nets/Power Nets/Ground} $hidden] {
  lappend options -display_option [list $control false]
}

# Render without a window
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
