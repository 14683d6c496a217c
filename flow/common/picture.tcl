# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Render without a window
save_image -width 1600 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
