# Utilization check

source flow/cluster/settings.tcl
source scripts/read_layout.tcl
set limit $::env(MAX_UTILIZATION)

proc area {box} {
  expr {[um [$box dx]] * [um [$box dy]]}
}
proc overlap {a b} {
  expr {max(0.0, [um [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]]) *
        max(0.0, [um [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]])}
}

# Placeable area: the rows, less the channel blockages
set placeable 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [area $box]
  foreach blockage [$block getBlockages] {
    set free [expr {$free - [overlap $box [$blockage getBBox]]}]
  }
  set placeable [expr {$placeable + $free}]
}

# Standard cells, without taps, fill and decap
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}

if {$placeable <= 0} {
  puts "utilization: FAIL, no placeable rows in $::env(DEF)"
  exit 1
}
set utilization [expr {100.0 * $cells / $placeable}]
set line [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2 placeable, limit %s%%)" $utilization $cells $placeable $limit]
if {$utilization > $limit} {
  puts "$line FAIL"
  exit 1
}
puts "$line PASS"
