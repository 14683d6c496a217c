# Scan stitching by location

# Order a list of {name x y} in bands of rows, alternating the direction of x
proc serpentine {flops band ascending} {
  set keyed [lmap flop $flops {
    lassign $flop name x y
    set row [expr {int($y / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}] $name
  }]
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set sorted [lsort -real -index 1 -increasing $keyed]
  lmap item [lsort -integer -index 0 $order $sorted] { lindex $item 2 }
}

# A flop that samples a port directly is a synchronizer's first stage
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# A flop that must not end a chain: a synchronizer's first stage, or a spare flop, whose
# clock comes early and would leave the scan output short of hold
proc poor_chain_end {inst} {
  expr {[samples_port $inst] || [string match spare_* [$inst getName]]}
}

# Stitch the scan flops into balanced chains, each in a stripe of the core that it
# climbs on its west half and descends on its east half, from scan_in[k] to scan_out[k].
# SDFH has only QN, so each stage inverts, and falling-edge flops lead each chain.
# Given heads, chain k starts on the net of its head pin instead of the port.
proc stitch_scan_chains {count in_port out_port report {heads {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set band [expr {5 * $row_height}]

  set out [open $report w]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set names [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $stripe $half end] $band 0]]

    # Falling-edge flops first, so that no rising-edge flop feeds one
    set falling [lmap name $names { expr {[string match SDFL* [[[$block findInst $name] getMaster] getName]] ? $name : [continue]} }]
    set rising [lmap name $names { expr {[string match SDFL* [[[$block findInst $name] getMaster] getName]] ? [continue] : $name} }]
    set names [concat $falling $rising]

    # Never end on a synchronizer's first stage or a spare flop
    if {[poor_chain_end [$block findInst [lindex $names end]]]} {
      set index [llength $names]
      while {[incr index -1] > 0 && [poor_chain_end [$block findInst [lindex $names $index]]]} {}
      set names [concat [lreplace $names $index $index] [list [lindex $names $index]]]
    }

    # Wire the chain
    if {[llength $heads]} {
      set head [lindex $heads $chain]
      set net [$head getNet]
      set in_name "[[$head getInst] getName]/[[$head getMTerm] getName]"
    } else {
      set in_bterm [$block findBTerm "$in_port\[$chain\]"]
      set net [$in_bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$in_port\[$chain\]"]
        $in_bterm connect $net
      }
      set in_name "$in_port\[$chain\]"
    }
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # Hand the scan output from its tie cell to the last flop
    set out_bterm [$block findBTerm "$out_port\[$chain\]"]
    set tied [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }

    puts $out "chain $chain length [llength $names] in $in_name out $out_port\[$chain\]"
    puts $out "  [join $names "\n  "]"
    puts "scan: chain $chain has [llength $names] flops"
  }
  close $out
}
