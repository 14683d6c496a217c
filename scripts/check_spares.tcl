# Spare cell check

set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : "unnamed"}]
set faults {}

# Write a line to the log and to the report
proc say {{line ""}} {
  puts $line
  if {[info exists ::report]} {
    puts $::report $line
  }
}

# Record a fault, which fails the check
proc fault {text} {
  lappend ::faults $text
  say "FAIL $text"
}

# Stop with a failing verdict when the check cannot run
proc cannot_run {reason} {
  say "spares $::level: FAIL, cannot run: $reason"
  exit 1
}

# Check the inputs
foreach variable {SPARE_LEVEL DEF SPEF SDC CORNER_LIBS TECH_LEF CELL_LEFS ISLAND_SETTINGS REPORT MAX_DISTANCE} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    cannot_run "$variable is not set"
  }
}
set optional [dict create START_DEF "" MAX_FLOP_ARRIVAL "" GROUP_PREFIXES "" GROUP_REACH "" GROUP_ISLANDS "" MACRO_LEFS ""]
dict for {variable value} $optional {
  if {[info exists ::env($variable)]} {
    dict set optional $variable [string trim $::env($variable)]
  }
}
dict with optional {}
if {$GROUP_PREFIXES ne "" && ($GROUP_REACH eq "" || $GROUP_ISLANDS eq "")} {
  cannot_run "GROUP_PREFIXES needs GROUP_REACH and GROUP_ISLANDS"
}
set max_distance $::env(MAX_DISTANCE)
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $MACRO_LEFS]
foreach path [concat $lefs $::env(CORNER_LIBS) $::env(DEF) $::env(SPEF) $::env(SDC) $::env(ISLAND_SETTINGS) $START_DEF] {
  if {![file readable $path]} {
    cannot_run "no file $path"
  }
}
if {[catch {open $::env(REPORT) w} report]} {
  unset report
  cannot_run "cannot write $::env(REPORT)"
}

# Read the layout, its parasitics and constraints
puts "spares: reading $::env(DEF)"
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a cell in um
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Connections of the spare cells' pins in a DEF, and the routing of each net that touches
# one. The DEF is read as text, so that a start layout can be compared with this one, and
# a section that ends early or is cut short stops the check. Returns {pins {cell/pin net
# ...} routes {net text ...} units N components N}.
proc read_spare_nets {path} {
  set channel [open $path]
  set pins [dict create]
  set routes [dict create]
  set units 0
  set components -1
  set declared -1
  set count 0
  set state before
  while {[gets $channel line] >= 0} {
    switch -- $state {
      before {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        regexp {^COMPONENTS (\d+) ;} $line -> components
        if {[regexp {^NETS (\d+) ;} $line -> declared]} {
          set state between
        }
        continue
      }
      between {
        if {[string match "END NETS*" $line]} {
          set state done
          break
        }
        if {![regexp {^\s*- (\S+)(.*)$} $line -> net head]} continue
        incr count
        set state head
      }
      head {
        append head " " $line
      }
      route {
        append route " " $line
      }
    }

    # The connections end at the first option or at the semicolon
    if {$state eq "head"} {
      set end [string first " + " " $head"]
      if {$end < 0 && [string index [string trimright $head] end] eq ";"} {
        set end [string length $head]
      }
      if {$end < 0} continue
      set keep 0
      set connections [string range $head 0 $end-1]
      if {[string first "spare_" $connections] >= 0} {
        foreach {- cell pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
          if {[string match spare_* $cell]} {
            dict set pins $cell/$pin $net
            set keep 1
          }
        }
      }
      set route [string range $head $end end]
      set state [expr {$keep ? "route" : "skip"}]
    }
    if {$state in {route skip} && [string index [string trimright $line] end] eq ";"} {
      if {$state eq "route"} {
        dict set routes $net $route
      }
      set state between
    }
  }
  close $channel
  if {$state ne "done" || $count != $declared} {
    error "$path: the NETS section was not read whole ($count of $declared nets)"
  }
  if {$units <= 0 || $components < 0} {
    error "$path: no distance units or COMPONENTS section"
  }
  dict create pins $pins routes $routes units $units components $components
}

# Wire length of a net's routing in DEF, in um, from each path's points; * repeats a
# coordinate, and patches carry no length
proc route_length {text units} {
  regsub -all {RECT\s*\([^)]*\)} $text " " text
  set length 0
  foreach path [split [string map {"+ ROUTED" "\n" "+ FIXED" "\n" "+ COVER" "\n" " NEW " "\n"} $text] "\n"] {
    set x ""
    set y ""
    foreach {- new_x new_y} [regexp -all -inline {\(\s*([-0-9*]+)\s+([-0-9*]+)(?:\s+-?\d+)?\s*\)} $path] {
      if {$new_x eq "*"} { set new_x $x }
      if {$new_y eq "*"} { set new_y $y }
      if {$x ne ""} {
        set length [expr {$length + abs($new_x - $x) + abs($new_y - $y)}]
      }
      set x $new_x
      set y $new_y
    }
  }
  expr {double($length) / $units}
}

# Buffer, inverter or other, from the cell's Liberty
set cell_roles [dict create]
proc cell_role {master} {
  if {![dict exists $::cell_roles $master]} {
    set role other
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set role buffer
      } elseif {[get_property $cell is_inverter]} {
        set role inverter
      }
    }
    dict set ::cell_roles $master $role
  }
  dict get $::cell_roles $master
}

# Walk from an input pin back through buffers, inverters and clock gates to the source of
# its net. Returns {kind port|pin|open|undriven|loop name NAME inversions N gates {...}},
# with inst for a pin.
proc trace_source {iterm} {
  set inversions 0
  set gates {}
  for {set hops 0} {$hops < 500} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [dict create kind open name "" inversions $inversions gates $gates]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return [dict create kind port name [$bterm getName] inversions $inversions gates $gates]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [dict create kind undriven name [$net getName] inversions $inversions gates $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set role [cell_role $master]
    if {$role in {buffer inverter}} {
      incr inversions [expr {$role eq "inverter"}]
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
          break
        }
      }
    } elseif {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set iterm [$inst findITerm CLK]
    } else {
      return [dict create kind pin name [$inst getName]/[[$driver getMTerm] getName] inst $inst \
        inversions $inversions gates $gates]
    }
  }
  dict create kind loop name [$net getName] inversions $inversions gates $gates
}

# Whether a source is a port, straight through buffers or an even number of inverters
proc plain_port {source port} {
  expr {[dict get $source kind] eq "port" && [dict get $source name] eq $port &&
    ![llength [dict get $source gates]] && [dict get $source inversions] % 2 == 0}
}

# A source in words
proc source_text {source} {
  set text [string map {open "nothing (open)" undriven "undriven net" loop "a loop at"} [dict get $source kind]]
  if {[dict get $source name] ne ""} {
    append text " " [dict get $source name]
  }
  if {[llength [dict get $source gates]]} {
    append text " behind clock gate [join [dict get $source gates] {, }]"
  }
  if {[dict get $source inversions] % 2} {
    append text " inverted"
  }
  return $text
}

# The tie of an input pin: low or high on its island's tie net, driven by the island's tie
# cell; open on no net or an undriven one; or the net it is on
proc pin_tie {iterm island} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  set name [$net getName]
  set drivers [lmap candidate [$net getITerms] {
    expr {[$candidate isOutputSignal] ? "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]" : [continue]}
  }]
  if {![llength $drivers] && ![llength [$net getBTerms]]} {
    return open
  }
  if {$name eq "spare_${island}_low" && $drivers eq "spare_${island}_tielo/L"} {
    return low
  }
  if {$name eq "spare_${island}_high" && $drivers eq "spare_${island}_tiehi/H"} {
    return high
  }
  return "net $name"
}

# Read the DEF's nets as text, for its sections and the start layout's comparison
puts "spares: reading the nets of $::env(DEF) as text"
if {[catch {read_spare_nets $::env(DEF)} now]} {
  cannot_run $now
}
if {[dict get $now components] != [llength [$block getInsts]]} {
  cannot_run "$::env(DEF) declares [dict get $now components] components, of which [llength [$block getInsts]] were read"
}

# Head the report
say "Spare cells of $level"
say "Layout $::env(DEF)"
if {$START_DEF ne ""} {
  say "Start layout $START_DEF"
}

# Read the planned islands from the grade's settings. A bare interpreter passes over their
# procs and sourced files, so that only the centres are read.
set reader [interp create]
foreach command {source proc rename} {
  interp alias $reader $command {} list
}
set channel [open $::env(ISLAND_SETTINGS)]
set settings [read $channel]
close $channel
if {[catch {$reader eval $settings; $reader eval {set spare_islands}} planned]} {
  cannot_run "no spare_islands from $::env(ISLAND_SETTINGS): $planned"
}
interp delete $reader

# Take the kinds and ties of an island from the flow
source flow/common/spares.tcl
set kinds {}
foreach {kind master tie} $spare_island_cells {
  lappend kinds $kind
  dict set planned_ties $kind $tie
}

# Find the spare cells, and every placed cell but fill, taps and decap
set spares [dict create]
set others {}
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set name [$inst getName]
  if {[$inst isPlaced]} {
    lappend placed [list $name {*}[cell_centre $inst]]
  }
  if {![regexp {^spare_(\d\d)_(.+)$} $name -> island kind]} continue
  if {$kind ni $kinds} {
    lappend others "$name [$master getName]"
    continue
  }
  dict set spares $name [dict create inst $inst island $island kind $kind master [$master getName]]
}
set level_cells [llength $placed]
if {![dict size $spares]} {
  cannot_run "no spare cell in $::env(DEF)"
}
puts "spares: [dict size $spares] spare cells among $level_cells cells"

# Count the spares by island and kind
set islands [dict create]
dict for {name spare} $spares {
  dict with spare {
    dict lappend islands $island $name
    if {![string match *_ASAP7_75t_R $master]} {
      fault "$name is $master, not RVT"
    }
  }
}
say
say "1. Islands"
say "Centres are the mean of the island's cell centres, in um; the planned ones are from $::env(ISLAND_SETTINGS)."
set header [format "%-6s %-15s %-15s %6s %5s" island planned centre offset cells]
foreach kind $kinds {
  append header [format " %6s" $kind]
}
say $header
set centres [dict create]
set totals [dict create]
foreach island [lsort [dict keys $islands]] {
  set names [dict get $islands $island]
  set xs {}
  set ys {}
  set present {}
  foreach name $names {
    lassign [cell_centre [dict get $spares $name inst]] x y
    lappend xs $x
    lappend ys $y
    lappend present [dict get $spares $name kind]
    dict incr totals [dict get $spares $name kind]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set centres $island [list $x $y]
  set index [scan $island %d]
  set planned_kind ""
  if {$index < [llength $planned]} {
    lassign [lindex $planned $index] planned_x planned_y planned_kind
    set plan [format "(%.1f, %.1f)" $planned_x $planned_y]
    set offset [format "%.1f" [expr {hypot($x - $planned_x, $y - $planned_y)}]]
    set expected [expr {$planned_kind eq "logic" ? [lsearch -all -inline -not $kinds flop_*] : $kinds}]
  } else {
    set plan "none"
    set offset "-"
    set expected {}
  }
  set line [format "%-6s %-15s %-15s %6s %5d" $island $plan [format "(%.1f, %.1f)" $x $y] $offset [llength $names]]
  foreach kind $kinds {
    append line [format " %6d" [expr {$kind in $present}]]
  }
  say $line
  set missing [lmap kind $expected { expr {$kind in $present ? [continue] : $kind} }]
  set extra [lmap kind $present { expr {$kind in $expected ? [continue] : $kind} }]
  if {![llength $expected]} {
    fault "island $island is not in the plan"
  } elseif {[llength $missing]} {
    fault "island $island lacks [join $missing {, }]"
  }
  if {[llength $expected] && [llength $extra]} {
    fault "island $island has [join $extra {, }], which the plan's [expr {$planned_kind eq "logic" ? "logic island" : "island"}] has not"
  }
}
for {set index 0} {$index < [llength $planned]} {incr index} {
  if {![dict exists $islands [format %02d $index]]} {
    fault [format "island %02d of the plan has no cells" $index]
  }
}
set line [format "%-6s %-15s %-15s %6s %5d" total "" "" "" [dict size $spares]]
foreach kind $kinds {
  append line [format " %6d" [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]]
}
say $line
set share [expr {100.0 * [dict size $spares] / $level_cells}]
say [format "%d spare cells in %d islands, %.2f%% of the level's %d cells (fill, taps and decap aside)" \
  [dict size $spares] [dict size $islands] $share $level_cells]
say "Other cells named with an island's prefix, which are no spares: [llength $others]"
foreach other [lsort $others] {
  say "  $other"
}

# Find the spares that a change used, any pin of which is on another net than in the
# start layout. They are found here because the ties below exempt them.
set used [dict create]
if {$START_DEF ne ""} {
  puts "spares: comparing with $START_DEF"
  if {[catch {read_spare_nets $START_DEF} start]} {
    cannot_run $start
  }
  foreach cell [lsort -unique [lmap pin [dict keys [dict get $start pins]] { lindex [split $pin /] 0 }]] {
    if {[regexp {^spare_\d\d_(.+)$} $cell -> kind] && $kind in $kinds && ![dict exists $spares $cell]} {
      fault "$cell of the start layout is gone"
    }
  }
  dict for {name spare} $spares {
    set changed {}
    foreach iterm [[dict get $spare inst] getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin $name/[[$iterm getMTerm] getName]
      set before [expr {[dict exists $start pins $pin] ? [dict get $start pins $pin] : ""}]
      set after [expr {[dict exists $now pins $pin] ? [dict get $now pins $pin] : ""}]
      if {$before ne $after} {
        lappend changed $pin
      }
    }
    if {[llength $changed]} {
      dict set used $name $changed
    }
  }
}

# Check the inputs of each spare, and that an unused gate drives nothing
say
say "2. Inputs"
say "Ties are to the island's own tie nets.[expr {$START_DEF ne "" ? " Spares that the change used need only have no open input." : ""}]"
set flops {}
dict for {name spare} $spares {
  dict with spare {}
  set is_used [dict exists $used $name]
  set notes {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && !$is_used && $kind ni {tiehi tielo} && ![string match flop_* $kind]} {
        fault "$name/$pin drives [$net getName], though the spare is unused"
      }
      continue
    }
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend notes "$pin open"
      fault "$name/$pin open"
      continue
    }
    switch -- $pin {
      CLK {
        lappend flops $name
        lappend notes "CLK [[$iterm getNet] getName]"
      }
      SE {
        set source [trace_source $iterm]
        set good [plain_port $source scan_en]
        lappend notes "SE [expr {$good ? {scan enable} : [source_text $source]}]"
        if {!$good && !$is_used} {
          fault "$name/SE not on the scan enable but on [source_text $source]"
        }
      }
      SI {
        set source [trace_source $iterm]
        set good 0
        switch -- [dict get $source kind] {
          port {
            set good [string match scan_in* [dict get $source name]]
          }
          pin {
            set source_inst [dict get $source inst]
            set good [expr {[$source_inst findITerm SI] ne "NULL" ||
              ([[$source_inst getMaster] isBlock] && [string match */scan_out* [dict get $source name]])}]
          }
        }
        lappend notes "SI [expr {$good ? "chain from [dict get $source name]" : [source_text $source]}]"
        if {!$good && !$is_used} {
          fault "$name/SI not on a scan chain but on [source_text $source]"
        }
      }
      default {
        set tie [pin_tie $iterm $island]
        lappend notes "$pin $tie"
        if {$tie eq "open"} {
          fault "$name/$pin open, on undriven net [[$iterm getNet] getName]"
        } elseif {!$is_used && $tie ne [dict get $planned_ties $kind]} {
          fault "$name/$pin on $tie, not on spare_${island}_[dict get $planned_ties $kind]"
        }
      }
    }
  }
  if {[llength $notes]} {
    say [format "%-18s %-20s %s%s" $name $master [join $notes {, }] [expr {$is_used ? " (used)" : ""}]]
  }
}

# Check that the parasitics belong to this layout: they must cover every driver but the
# open outputs, on no net or on a net of their own
set open_outputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      incr open_outputs
    }
  }
}
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  cannot_run "no parasitic annotation report"
}
if {$unannotated > $open_outputs} {
  cannot_run "$::env(SPEF) leaves $unannotated drivers without parasitics, and only $open_outputs outputs are open"
}

# Time the clock at every register, macros and clock gates aside
puts "spares: timing the clocks"
set register_arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time] && abs($time) < 1e6} {
    dict set register_arrivals [get_full_name $pin] $time
  }
}
if {![dict size $register_arrivals]} {
  cannot_run "no register clock pin is timed"
}
set latest -1e9
dict for {pin time} $register_arrivals {
  if {$time > $latest} {
    set latest $time
    set latest_pin $pin
  }
}

# Check each spare flop's clock root, arrival and leaf
say
say "3. Spare flop clocks, latest rise at SS, propagated, on the extracted parasitics"
say [format "%-18s %-34s %10s %9s %9s  %s" flop leaf arrival registers "leaf skew" root]
set flop_arrivals {}
foreach name [lsort $flops] {
  set source [trace_source [[dict get $spares $name inst] findITerm CLK]]
  if {[llength [dict get $source gates]]} {
    fault "$name/CLK behind clock gate [join [dict get $source gates] {, }]"
  } elseif {![plain_port $source clk]} {
    fault "$name/CLK rooted at [source_text $source], not at the clk port"
  }
  set pin [get_pins $name/CLK]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fault "$name/CLK is not timed"
    set arrival ""
  } else {
    lappend flop_arrivals $arrival
    if {$MAX_FLOP_ARRIVAL ne "" && $arrival > $MAX_FLOP_ARRIVAL} {
      fault [format "%s arrives at %.1f ps, over %s ps" $name $arrival $MAX_FLOP_ARRIVAL]
    }
  }
  set leaf_arrivals {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[dict exists $register_arrivals [get_full_name $other]]} {
      lappend leaf_arrivals [dict get $register_arrivals [get_full_name $other]]
    }
  }
  set skew [expr {[llength $leaf_arrivals] ? [tcl::mathfunc::max {*}$leaf_arrivals] - [tcl::mathfunc::min {*}$leaf_arrivals] : ""}]
  say [format "%-18s %-34s %10s %9d %9s  %s" $name [get_full_name [get_nets -of_objects $pin]] \
    [expr {$arrival eq "" ? "untimed" : [format "%.1f ps" $arrival]}] [llength $leaf_arrivals] \
    [expr {$skew eq "" ? "-" : [format "%.1f ps" $skew]}] [source_text $source]]
}
if {[llength $flops] && ![llength $flop_arrivals]} {
  cannot_run "no spare flop clock pin is timed"
}
say [format "Insertion of the level: %.1f ps at %s, over %d registers" $latest $latest_pin [dict size $register_arrivals]]
if {[llength $flop_arrivals]} {
  say [format "Spare flops: %d, arrivals %.1f to %.1f ps%s" [llength $flop_arrivals] \
    [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] \
    [expr {$MAX_FLOP_ARRIVAL ne "" ? " (limit $MAX_FLOP_ARRIVAL ps)" : ""}]]
}

# Measure each placed cell's distance to the nearest island
puts "spares: measuring distances"
set distances {}
foreach cell $placed {
  lassign $cell name x y
  set nearest 1e30
  dict for {island centre} $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  lappend distances [list $nearest $name]
}
set distances [lsort -real -decreasing -index 0 $distances]
set farthest [lindex $distances 0]
set percentile [lindex $distances [expr {[llength $distances] - int(ceil(0.99 * [llength $distances]))}] 0]
set over [lmap entry $distances { expr {[lindex $entry 0] > $max_distance ? $entry : [break]} }]
say
say "4. Distance from each placed cell to the nearest island centre"
say [format "Cells: %d, maximum %.1f um (%s), 99th percentile %.1f um, limit %s um, over the limit %d" \
  [llength $distances] [lindex $farthest 0] [lindex $farthest 1] $percentile $max_distance [llength $over]]
foreach entry $over {
  say [format "  %.1f um  %s" {*}$entry]
}
if {[llength $over]} {
  fault [format "%d cells lie farther than %s um from an island, the farthest %.1f um" [llength $over] $max_distance [lindex $farthest 0]]
}

# Count the islands near each group of the top, from the centroid of its registers
set group_counts {}
if {$GROUP_PREFIXES ne ""} {
  say
  say "5. Islands within $GROUP_REACH um of each group's register centroid"
  set register_cells [lmap cell [all_registers -cells] { [sta::sta_to_db_inst $cell] getName }]
  foreach group $GROUP_PREFIXES {
    set xs {}
    set ys {}
    foreach name $register_cells {
      if {![string match $group.* $name]} continue
      lassign [cell_centre [$block findInst $name]] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      cannot_run "no register of $group"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set near {}
    dict for {island centre} $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance <= $GROUP_REACH} {
        lappend near [format "%s at %.1f um" $island $distance]
      }
    }
    lappend group_counts "$group [llength $near]"
    say [format "%-20s %4d registers, centroid (%.1f, %.1f), islands: %s" $group [llength $xs] $x $y \
      [expr {[llength $near] ? [join $near {, }] : "none"}]]
    if {[llength $near] < $GROUP_ISLANDS} {
      fault "$group has [llength $near] islands within $GROUP_REACH um, fewer than $GROUP_ISLANDS"
    }
  }
}

# Report the spares that the change used, their nets, and the spares left
if {$START_DEF ne ""} {
  say
  say "6. Spares used by the change"
  say [format "%-6s %s" island used]
  foreach island [lsort [dict keys $islands]] {
    set names [lmap name [dict get $islands $island] { expr {[dict exists $used $name] ? [dict get $spares $name kind] : [continue]} }]
    if {[llength $names]} {
      say [format "%-6s %s" $island [join [lsort $names] {, }]]
    }
  }
  say "Nets of the used spares, with their routed length:"
  dict for {name changed} $used {
    foreach iterm [[dict get $spares $name inst] getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin $name/[[$iterm getMTerm] getName]
      set net [expr {[dict exists $now pins $pin] ? [dict get $now pins $pin] : ""}]
      set length [expr {$net ne "" && [dict exists $now routes $net] ?
        [format "%.1f um" [route_length [dict get $now routes $net] [dict get $now units]]] : "-"}]
      say [format "  %-24s %-40s %10s%s" $pin [expr {$net eq "" ? "open" : $net}] $length \
        [expr {$pin in $changed ? "  changed" : ""}]]
    }
  }
  set left [dict create]
  foreach kind $kinds {
    dict set left $kind 0
  }
  dict for {name spare} $spares {
    if {![dict exists $used $name]} {
      dict incr left [dict get $spare kind]
    }
  }
  say "Spares left by kind: [join [lmap {kind count} $left { expr {"$kind $count"} }] {, }]"
}

# Give the verdict
set summary [format "%d cells in %d islands (%.2f%% of %d)" [dict size $spares] [dict size $islands] $share $level_cells]
if {[llength $flop_arrivals]} {
  append summary [format ", %d flops at %.1f to %.1f ps%s, insertion %.1f ps" [llength $flop_arrivals] \
    [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] \
    [expr {$MAX_FLOP_ARRIVAL ne "" ? " (limit $MAX_FLOP_ARRIVAL)" : ""}] $latest]
}
append summary [format ", farthest cell %.1f um (limit %s)" [lindex $farthest 0] $max_distance]
if {[llength $group_counts]} {
  append summary ", islands near [join $group_counts {, }]"
}
if {$START_DEF ne ""} {
  append summary [format ", %d used, %d left" [dict size $used] [expr {[dict size $spares] - [dict size $used]}]]
}
say
if {[llength $faults]} {
  set shown [join [lrange $faults 0 2] "; "]
  if {[llength $faults] > 3} {
    append shown "; and [expr {[llength $faults] - 3}] more"
  }
  say "spares $level: $summary FAIL: $shown"
  close $report
  exit 1
}
say "spares $level: $summary PASS"
close $report
