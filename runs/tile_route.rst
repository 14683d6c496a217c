Tile route and sign-off
=======================

The tile now runs from the clock tree through global and detailed routing to
a GDS (stages 7 to 10). Signals and clocks route on M2 to M7, and M8 and M9
carry only the supply mesh. The GDS holds the kit's cells and, under each
cluster instance, the routed cluster's own GDS.

Pin access
----------

The first detailed route stopped before it began::

   [ERROR DRT-0073] No access point for u_schedule_fetch.schedule\[4\].u_sram.u_ram/rd_out[0] (fakeram_256x128).
   1335 pins have none ...

The schedule SRAMs stood at y = 3.24 um, the first row above the core margin
and halo, which is not a multiple of the M4 pitch (0.048 um), so none of
their horizontal M4 pins lay on a track. The SRAM row is now placed on a
multiple of 2.16 um, the first step common to that pitch and the 0.27 um rows,
which puts it at y = 4.32 um. Every pin then had access, and the router closed
from 2,179 violations to none in a few passes (about 30 s on four threads).

Port buffers
------------

The first tile timed by sign-off met setup and hold at every corner but for
four shift-mode hold ends at FF, by 0.26 ps at most, and its electrical check
failed::

   fail port_buffers: 44 ports meet logic with no buffer or pad between: axi_araddr[10], ...

Stage 6 now puts a buffer on every port before repair (85 inputs and 77
outputs; the clock and the ports under case analysis are left out). In the
first build with them, placed timing with ideal clocks read -59.9 ps at SS,
and the repair behind the tree took it back to +63.9 ps. The shift-mode hold
misses went with the SLVT delay line and the AXI clock gate balance (see the
tile clock tree record).

GDS
---

In the first GDS the cluster cell was empty. The cluster's LEF was given by a
relative path, which the layout reader takes from the DEF's folder, so it
made a dummy macro and took no layout for it. The LEFs now go by absolute
paths. The cluster's GDS then brought its own copies of the kit's cells,
which the merge renamed (``AND2x2_ASAP7_75t_R$1`` and so on). These are folded
back onto the kit's cells after the merge (150 cells, 475,029 instances), so
that each cell keeps its library name.

Routing
-------

Global routing started with 11,552 tracks of overflow on 2,683 gcell edges
and cleared it in a few extra rounds. The tightest area is 119% of what the
detailed router can fill, and 0.1% of the die is over 100%. Repair on the
global routes added 5,013 buffers on 4,391 nets that run into or over the
clusters (RSZ-9972, nets that need sharper edges there), for about 0.4% of
area.

.. list-table:: Routed tile (flow's own timing, extracted; sign-off's where marked)
   :header-rows: 1

   * - Figure
     - First tile timed by sign-off
     - Final
   * - Setup slack, worst mode and corner (sign-off)
     - not recorded
     - +118.9 ps (func, SS)
   * - Hold slack, worst mode and corner (sign-off)
     - -0.26 ps (shift, FF)
     - +10.2 ps (func, FF)
   * - Setup / hold at SS (flow)
     - +135.1 / +39.5 ps
     - +106.9 / +46.8 ps
   * - Setup / hold at FF (flow)
     - +342.5 / +7.8 ps
     - +334.5 / +10.1 ps
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Hold buffers
     - 364
     - 406
   * - Cells (no taps, fill or decap)
     - not recorded
     - 18,268
   * - SLVT share
     - not recorded
     - 5.4%
   * - Design area with clusters and SRAMs
     - not recorded
     - 98,047 um2

Flat timing
-----------

Both levels' routed netlists and parasitics were timed flat, each cluster
copy with the cluster's own parasitics, one session for each mode and corner.

.. list-table:: Flat worst slack
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +50.2 ps (inside ``u_cluster_0``)
     - +32.3 ps
   * - func
     - TT
     - +244.2 ps
     - +20.2 ps
   * - func
     - FF
     - +296.9 ps
     - +7.4 ps (inside ``u_cluster_1``)
   * - shift
     - SS
     - +573.2 ps
     - +32.3 ps
   * - shift
     - TT
     - +690.8 ps
     - +18.7 ps
   * - shift
     - FF
     - +753.4 ps
     - -4.1 ps (``axi_rdata[0]``, see the tile clock tree record)

The shift-mode miss at FF is now mended by a hold margin on the AXI outputs
(see the tile clock tree record). On that layout flat setup reads +50.2,
+230.7 and +288.1 ps at SS, TT and FF in func mode, and every hold figure is
+7.4 ps or more.

Flat hold inside the clusters is 7.4 ps at FF, about what the cluster reads
alone (+6.4 ps in its sign-off), so the margin left in the cluster held.

Sign-off
--------

One whole run was made on an earlier layout, before the functional-mode
budget of ``scan_out`` changed (see below) and before the network's RTL
changed to select by index. It was stopped after 40 minutes in the
gate-level simulation's build, so gatesim, mutants, ir, drc, levels, goals,
faults and record did not run in it. Of the rest, every check passed but four::

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  equiv        fail macros: 4 of 1031 macro inputs differ from the synthesised netlist: u_cluster_0/scan_in[0], ...
   FAIL  sdc          fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 1 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   FAIL  rtl          error registers: 69 of 1182 registers' next states are undecided, with differences elsewhere: u_network.lanes[10], ...

Address bits 1:0 of both AXI channels are now listed as unread inputs, since
the interface ignores them, and the structure check passes. ``scan_out`` now
has a 100 ps outside budget in functional mode, and the sdc check passes.
The cluster's four ``scan_in`` pins are driven by the top's chains after
stitching, which the equivalence checks see as changed macro inputs; these
and the undecided registers stand in the pending list.

The layout with the new ``scan_out`` budget then passed slack, electrical,
clocks and sdc in sign-off's timing (setup +164.3 ps at SS, hold +4.4 ps at
FF, clock skew 27.7 ps, port skew 17.4 ps). The final layout, on the new
network RTL, passes them too: setup +118.9 ps at SS (``u_cluster_0/result_out[10]``
to ``u_network.lanes[14]``), hold +10.2 ps at FF, clock skew 22.8 ps and port
skew 13.1 ps. Flat timing passes everywhere but shift-mode hold at FF (see
above), and the flat clock check passes at every corner.

Not checked on the final layout: gatesim, mutants, drc, goals, faults and
record, which ran on no layout, and ir and levels, which ran on the one
before. The drc deck reads a fifth of the tile's 10 um windows, over seven
times as many as the cluster's, whose drc took 14 minutes.

Static drop
-----------

The drop failed at first at schedule SRAM 4, on the east edge of the core,
and left out the clusters' current. The grid and the bump model were mended
for it (see the tile static drop record).
