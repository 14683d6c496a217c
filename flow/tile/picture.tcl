# Tile picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Render a small image without a window; the power mesh is hidden, since it covers the placement at this size
set options {}
foreach control {Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
