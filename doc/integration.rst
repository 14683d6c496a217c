Integration notes
=================

The tile is placed 64 times on the chip. This document tells you what the chip
must provide at each tile and what you get in the hand-off. The ports and
registers themselves are specified in the tile interface document.

Hand-off views
--------------

Two revisions ship. Revision A is the base tile. Revision B is A with the
mid-cycle stop and the sticky stop flag, made as engineering changes on A's
routed layouts, so both have the same outline, pins, macros and power grid.
``make handoff`` builds both and collects their views in ``build/handoff/a``
and ``build/handoff/b``, with a ``SHA256SUMS`` file in each.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tile.gds``, ``cluster.gds``
     - The routed layouts. The tile's GDS holds the cluster's under each
       cluster instance. The SRAMs are empty cells, to be filled from the
       kit's macro abstract.
   * - ``tile.v``, ``cluster.v``
     - The routed netlists. The tile's instantiates ``cluster`` four times.
   * - ``tile_ss.spef``, ``tile_tt.spef``, ``tile_ff.spef`` and the
       cluster's
     - Parasitics of the routed layouts. The kit has one set of extraction
       rules, so the three files hold the same values.
   * - ``tile.lef``, ``cluster.lef``
     - The abstracts, with pins and obstructions.
   * - ``tile_ss.lib``, ``tile_tt.lib``, ``tile_ff.lib`` and the cluster's
     - Timing views at each corner.
   * - ``tile.func.sdc``, ``tile.shift.sdc`` and the cluster's
     - Constraints of the functional and the scan shift mode.
   * - ``tile.pins.csv``, ``cluster.pins.csv``
     - The pin order: each signal pin's direction, edge, layer and position,
       read from the routed layout.

The two revisions differ in these ways:

* The tile's registers: ``ID`` reads version 2 in revision B, ``CYCLES``
  counts a cycle when its step 0 executes, and ``BREAKPOINT`` (0x14) and
  ``STOP`` (0x18) exist. Clearing ``run`` in the middle of an emulated cycle
  stops revision B after the next step, while revision A runs to the end of
  the cycle.
* Each cluster reads its ``spare_in[0]`` pin in revision B, driven by the top.
  The pin is present and placed alike in both revisions.
* The netlists, GDS, parasitics and timing views differ by the changes' cells,
  which are under 2% of each level's cells. The abstracts, pin orders and
  constraints are the same.

The 1.0 GHz grade ships both revisions too. ``make handoff`` adds them in
``build/handoff/a_1g`` and ``build/handoff/b_1g``, with the same files; the
constraints are named ``tile_1g.func.sdc``, ``tile_1g.shift.sdc`` and the
cluster's. The grade is a drop-in for the 900 MHz tile: its abstracts and pin
orders equal revision A's (``make GRADE=1g grade-drop-in`` compares them), and
its outline, macros, supply pins, bumps and chain order are the same. Its
netlists, layouts, parasitics and timing views are its own, and the chip times
it with its own views at 1.000 ns. The links, ``step_sync`` and AXI4-Lite keep
their share of the shorter period (400, 500 and 900 ps), so neighbouring tiles
must run the same grade.

The grade's layouts carry spare cells for metal-only changes, and its chains
are longer than the 900 MHz tile's by the spare flops, which are chain links
with their data input tied low:

.. list-table:: Scan chain lengths of the 1.0 GHz grade, revision A
   :header-rows: 1

   * - Segment
     - 900 MHz grade
     - 1.0 GHz grade
   * - Each cluster chain
     - 845
     - 851
   * - The top's segment of each chain
     - 295 or 296
     - 305
   * - Whole chain ``scan_in[k]`` to ``scan_out[k]``
     - 3,675 or 3,676
     - 3,709

Revision B adds its registers to these chains as at 900 MHz. Revision C, in
the grade only, is a metal-only change on revision B: ``make handoff`` writes it
to ``build/handoff/c_1g`` with revision B's cluster views. It adds no cell and
no chain link (its one new register is a spare flop already in a chain), and
its abstract, pin order and constraints equal revision B's. Revision D, also
in the grade only, is a metal-only change on revision C in the same way, in
``build/handoff/d_1g``: its three new registers are spare flops already in the
chains, and its abstract, pin order and constraints equal revision C's. It
defines the tile's answer to an access that meets a short ``rst_n`` pulse;
for revisions A, B and C the tile interface document gives an erratum, which
asks the chip to hold ``rst_n`` low for at least 4 core cycles or to present
no access until two edges after the synchronizer samples it high. The 900 MHz
grade has no spare cells, so no metal-only change can be made on it.

Each Liberty view, the tile's and the cluster's, is written in a session with
only its own corner loaded, and from constraints without the ports' driving
cell, because the slow corner's clock to output would otherwise hide hold
misses at the next level, and the driving cell would be counted twice. The
tile's views time the clusters through the cluster's own Liberty views.
The constraints derate the SRAM's delays and its setup and hold checks by
10%, since the SRAM has a typical view only; no arc of the views ends at an
SRAM pin, so the views are the same with or without that derate.

Chip obligations
----------------

Clock
   ``clk`` enters at the tile's southwest corner, at the chip's clock-tree
   tap. The tile's insertion delay from that pin is at most 595 ps for
   ``clk`` and 714 ps for ``axi_clk``, so that the tiles balance with each
   other.

``axi_phase``
   Toggle it on every core edge, also during reset, high in the core cycle
   that ends at a rising edge of the AXI master's clock. The tile's
   ``axi_clk`` then rises on the same edges as the master's clock. It is read
   only while the core reset is active.

Resets
   ``rst_n`` and ``rst_axi_n`` are asynchronous. Hold ``rst_axi_n`` low for at
   least three AXI cycles while ``axi_clk`` runs. Reset the AXI master with
   the AXI slave. With revisions A, B and C, hold ``rst_n`` low for at least 4
   core cycles, or present no access until two edges after the synchronizer
   has sampled it high, and treat as void the response to an access in
   flight within two AXI cycles of ``rst_n`` falling (the erratum in the tile
   interface document); revision D needs neither.

``step_sync``
   Raise it once per emulated cycle, on the same core edge in every tile.
   When software sets ``run`` in several linked tiles, withhold ``step_sync``
   until every tile's write has landed, or one tile starts an emulated cycle
   before the others. For back-to-back emulated cycles, raise it on the edge
   on which the last step is issued (``LAST_STEP`` + 1 edges after the
   previous one).

   In revision B, linked tiles stop on one common breakpoint. Withhold
   ``step_sync`` while software writes ``BREAKPOINT`` in linked tiles, which it
   does only while they are idle or stopped, and while it sets ``run`` to
   resume them after a stop. Clearing ``run`` in the middle of a cycle stops
   each tile at a step of its own, so use it only for one tile or for tiles
   whose links are idle.

Links
   ``link_out`` of a tile feeds ``link_in`` of its east neighbour. Both are
   driven from and sampled by registers at the execute edges, so tiles in lock
   step pass a value from step ``t`` of one tile to the step ``t + 1``
   register of the next. The outside budget is 445 ps on each side.

Scan
   Four chains run from ``scan_in[k]`` through chain ``k`` of clusters 0 to 3
   and then the top's own segment to ``scan_out[k]``. Set ``test_mode`` and
   ``scan_en`` to 1 and shift at up to 100 MHz. The scan flops have only an
   inverted output, so a chain may invert; the chain report in the build
   (``reports/scan_chains.txt``) gives each chain's length and order in
   revision A. Revision B adds its new flops to existing chains: each
   cluster's cancel flop to one of its chains, the stop's 24 registers to one
   segment of the top and the stop flag to another.

Power
   The tile's supply mesh is on M8 (horizontal) and M9 (vertical). Feed both
   rails from the chip's grid on M9. The static IR-drop budget is 2.0% from
   the feed points to the cluster pins and the top's cells, and 1.0% inside
   each cluster.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (max)
   * - ``link_in``, ``link_out``
     - ``clk``
     - 445 ps
   * - ``step_sync``, ``axi_phase``
     - ``clk``
     - 555 ps
   * - AXI4-Lite
     - ``axi_clk``
     - 1,000 ps of 2,222 ps
   * - ``scan_in``, ``scan_out``
     - ``clk`` in ``shift``
     - 4,000 ps of 10 ns

Minimum outside delays are 0. Port delays count from the mean clock arrival
at the tile's registers. Every port is driven by or drives a buffer at the
tile's edge.
