Cluster route and sign-off
==========================

The cluster now runs from the clock tree through global and detailed routing
to a GDS (stages 7 to 10). Signals and clocks route on M2 to M6, and nothing
is drawn above M6.

Pin access
----------

The first detailed route stopped before it began, because no SRAM pin could be
reached:

::

   [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.u_sram.u_ram/rd_out[0] (fakeram_256x128).
   2136 pins have none ...

The SRAMs stand flush with the north edge of the core, which lay at
1.08 + 413 x 0.27 = 112.59 um. Their M4 pins sit on the M4 pitch of 0.048 um
only if the macro origin does, and 28.59 um is not a multiple of 0.048. The
south band now has 98 rows, so the core ends at 112.32 um (2,340 pitches) and
every pin lies on a track. The die is 0.27 um lower (195.48 x 113.40 um), and
the M6 straps keep their place above the south edge.

Ports and clock insertion
-------------------------

The first routed layout met setup and hold at every corner in sign-off's
timing, but its electrical check failed on 53 ports that met logic with no
buffer. Stage 6 now buffers all ports before repair.

The layout with port buffers passed that check, but its clock insertion delay
was 266.6 ps at SS, over the cluster's 250 ps, with 37.6 ps of skew (own clock
check, extracted, with the late derate). The tree was built from LVT buffers.
With SLVT buffers the tree reached the registers in 198 to 213 ps before
routing, and the routed insertion fell to 246 ps. The SLVT share is 4.4% of
the cells.

.. list-table:: Routed cluster
   :header-rows: 1

   * - Figure
     - LVT tree
     - SLVT tree (final)
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup slack, sign-off (worst mode and corner)
     - +71.5 ps
     - +43.3 ps (SS)
   * - Hold slack, sign-off
     - +3.6 ps
     - +6.4 ps (FF)
   * - Insertion at SS / TT / FF
     - 266.6 ps / not run / not run
     - 246.0 / 192.1 / 164.2 ps
   * - Skew at SS / TT / FF
     - 37.6 ps / not run / not run
     - 27.0 / 25.2 / 24.6 ps
   * - Hold buffers (into SRAM inputs)
     - 1,500 (103)
     - 1,336 (32)
   * - Cells (no taps, fill or decap)
     - 25,849
     - 25,918
   * - Standard-cell utilization
     - 54.2%
     - 54.0%
   * - Design area with SRAMs
     - 14,903 um2
     - 14,892 um2

Global routing started with 31,627 tracks of overflow and cleared it in four
extra rounds. The tightest area (96.9, 8.0) um is 119% of what the detailed
router can fill, and 15% of the die is over 100%. The detailed router still
closed in six iterations, about 30 s on eight threads.

Repair on global routes was needed. The first global route read setup at
-114.4 ps at SS, against +43.6 ps after the tree on placement estimates, and
the repair took it to +35.5 ps. After extraction it was +44.2 ps in the
flow's own timing.

Sign-off
--------

One whole sign-off ran on the final layout. Every check of the layout, the
netlist and the timing passed (21 checks), DRC and LVS included. The checks
that need the tile testbench failed because it does not build yet, and so did
power and IR drop, whose workload is that bench. The record had no row for the
cluster.

::

   SIGNOFF FAIL cluster (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record
   setup_slack_func_SS_ns 0.043262   hold_slack_func_FF_ns 0.00637
   clock_latency_ns 0.2128   clock_skew_ns 0.0260   clock_slew_ps 28.7
   placed_cells 25918   cell_area_um2 3567.2   router_violations 0   drc_violations 0

The record's row was then written by a run of the size, placement, slack,
clocks and routing checks with ``--record``, which gave the same figures.

Sign-off's clock latency is the mean register arrival (213 ps at SS), and its
skew of 26 ps agrees with the own clock check. The worst hold path (6.4 ps at
FF) is a scan hop from ``u_load.strobe[2]`` to the ``SI`` pin of a stack row,
whose clock comes 26.5 ps later through a row clock gate. The tile's flat
timing may read a few picoseconds less there.

The floorplan check now fails on the placed cluster. Its scan trace follows
one buffer of a flop output that drives several, and after setup repair a
read-address flop feeds the next scan input through the second of two
buffers, so chains seem to end early (lengths 749, 225, 185 and 118 of 845).
The scan shift simulation of the routed netlist passes all four chains of
845 flops, so the chains are whole.

::

   scan check: chain 0 passed, 64 bits after 845 cycles
   scan check: 5 passed, 0 failed

Not checked here: the bench, coverage, mutants, gate simulation, power and IR
drop of the cluster, all waiting for the testbench.
