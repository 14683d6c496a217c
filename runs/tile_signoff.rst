Tile whole sign-off
===================

One whole run was made on the layout with the new power grid and the AXI
output hold margin (see the tile static drop and tile clock tree records),
after the cluster's own whole run had passed on its current GDS. It was stopped
after 29 minutes, in drc, which had read 26 of its 337 windows. At that rate
drc alone would have taken some six hours.

Every check that reported before the stop passed, except equiv and rtl on the
four cluster ``scan_in`` pins that scan stitching rewires. Those two stay in
the pending list::

   OPEN  equiv   5 of 6 items passed: 4 of 1031 macro inputs differ from the synthesised netlist: u_cluster_0/scan_in[0], ...
   FAIL  rtl     5 of 7 items passed: nothing fails under the pending row tile:rtl:registers: remove the row
   PASS  ir      2 of 2 items passed

The 69 undecided registers are gone from the rtl check, so their pending row
is removed. The levels check, run on its own after the stop, passes now that
the cluster's whole run has judged its GDS, and its row is removed too.

.. list-table:: Whole run, stopped in drc
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, placement, design, grid, electrical, parasitics, slack, corners, lvs, crossings, constrained, exceptions, sdc, coverage, bench, routing, macros, power, ir
     - pass
   * - equiv
     - open, the four ``scan_in`` pins (pending)
   * - rtl
     - fail on the stale registers row only, now removed; the ``scan_in`` pins are pending
   * - levels (run alone)
     - pass once its pending row is removed
   * - drc
     - stopped at 26 of 337 windows
   * - gatesim
     - no verdict; 80 runs on the final netlist and 87 on the synthesised one had ended, none with an error
   * - mutants, clocks, goals, faults, record
     - no verdict

Sign-off's timing on this layout, from a run of its own: setup +142.7 ps
(func, SS, ``u_cluster_1/result_out[6]`` to ``u_network.lanes[44]``), hold
+8.8 ps (FF, ``u_core_access.load_read[1]`` to ``u_cluster_1/load_read``),
clock skew 22.5 ps and port skew 14.2 ps. The clocks check passed there.

Not checked on this layout: drc, gatesim, mutants, goals, faults and record.
