# Scan flop swap

# Replace every plain flop by the scan flop of the same edge, drive and threshold.
# The new flop keeps the old name and nets, so equivalence still pairs it by name.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops [lmap inst [$block getInsts] {
    if {![regexp {^DFF[HL]QNx[0-9]_} [[$inst getMaster] getName]]} continue
    set inst
  }]
  set swapped 0
  foreach inst $flops {
    regexp {^DFF([HL])QNx([0-9])_(.*)$} [[$inst getMaster] getName] -> edge drive suffix
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops"
  return $swapped
}
