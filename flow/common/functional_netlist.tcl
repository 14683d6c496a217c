# Netlists of a routed level for the checks: with logic cells alone for simulation, and
# also without the scan outputs for equivalence

source flow/common/open.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $out_dir/final.odb
write_verilog -remove_cells [concat $tap_master $fill_cells] $out_dir/final.cells.v
puts "netlist: wrote $out_dir/final.cells.v"

# Take the scan outputs off, as the reference has them removed; a held port net is released
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "scan_out\\\[*" [$bterm getName]]} {
    if {[$bterm getNet] ne "NULL"} {
      [$bterm getNet] setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}
# Leave out the spare cells that a change has not used: a gate whose output drives nothing,
# a flop whose data input is still tied, closing its chain around it, and the tie cells that
# then drive nothing. They are outside the function (their only loads are scan links, held
# off in the proofs), and the equivalence checker finds no partner for them.
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach pass {cells ties} {
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set unused 0
    if {[$inst findITerm SI] ne "NULL"} {
      set data [[$inst findITerm D] getNet]
      set unused [expr {$pass eq "cells" && $data ne "NULL" && [regexp {^spare_\d+_low$} [$data getName]]}]
    } elseif {($pass eq "cells") != [string match TIE* $master]} {
      set unused 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
              set unused 0
            }
          }
        }
      }
    }
    if {$unused && [$inst findITerm SI] ne "NULL"} {
      # Close the chain around the flop
      set input [[$inst findITerm SI] getNet]
      set output [[$inst findITerm QN] getNet]
      if {$output ne "NULL" && $input ne "NULL"} {
        $output setDoNotTouch 0
        $input setDoNotTouch 0
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        foreach bterm [$output getBTerms] {
          $bterm disconnect
          $bterm connect $input
        }
      }
    }
    if {$unused} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr spares
    }
  }
}
puts "netlist: $spares unused spare cells left out"
write_verilog -remove_cells $netlist_removed_cells $out_dir/final.functional.v
puts "netlist: wrote $out_dir/final.functional.v"
