The 1.0 GHz grade: closure record
=================================

The grade is built with ``make GRADE=1g`` from revision A's synthesized
netlists, closed at 1.000 ns at SS by layout alone, and revision B is made on
it by the two change scripts. This record follows the runs in order, failed
ones included, and gives the worst setup slack at SS by class of path before
and after (``make path-classes``, ``scripts/path_classes.tcl``: one level's
database with its own constraints and the extracted SPEF, or both routed
levels flat). Placed stages are timed with ideal clocks on the placement
estimate. Every figure names the run that made it; all runs used 8 threads for
the cluster and 4 for the tile.

Run 1: revision A's settings at 1.0 ns
--------------------------------------

The first run took A's netlists through the whole flow with A's settings and
the grade's constraints. At placement, with ideal clocks:

.. list-table:: Worst setup slack at SS by class, placed (ps)
   :header-rows: 1

   * - Class
     - A at 1.111 ns
     - Grade, run 1
   * - Cluster: forwarding loop
     - +204.0
     - +115.2
   * - Cluster: stack read
     - +147.8
     - +72.7
   * - Cluster: ``result_out``
     - +124.6
     - +108.4
   * - Cluster: inputs ``fetch_valid``, ``fetch_step``
     - +280.0
     - +184.0
   * - Cluster: inputs ``load_read``, ``load_write``
     - +202.2
     - +184.4
   * - Cluster: into the SRAMs
     - +337.8
     - +270.5
   * - Cluster: ``scan_en`` (free in the flow, held at 0 in sign-off)
     - +150.8
     - +50.2
   * - Cluster: all
     - +118.7
     - +50.2
   * - Tile: cluster ``result_out`` to the network
     - +10.0
     - +6.3
   * - Tile: access engine
     - +44.2
     - -83.0
   * - Tile: schedule SRAM read
     - +57.9
     - +57.4
   * - Tile: into the clusters
     - +133.8
     - +77.7
   * - Tile: links in / out
     - +317.5 / +242.8
     - +254.7 / +151.1
   * - Tile: sequencer
     - +369.9
     - +260.9

The cluster's repair at placement reached every class, and the routed run
ended at +28.1 ps at SS (worst class ``scan_en``; +70.9 ps on the inputs,
+79.4 ps on the stack read) and +6.6 ps of hold at FF, with 27.8% of the
cells SLVT (A: 4.4%). The tile's placed top has no setup repair before the
tree; its access engine paths (-83.0 ps) were repaired behind the tree. Flat
across both levels the run read +61.6 ps at SS (``make path-classes-flat``).

But the SRAMs' input hold (review G4) had moved: hold repair put 151 buffers
on SRAM inputs, against A's 32. ``make sram-launch`` read the launching
registers' clock at FF at 116.1 ps earliest and 126.8 ps mean (A: 122.2 and
128.7), and 82 SLVT cells between them and the SRAMs (A: 9).

Runs 2 to 4: the SRAM launch path
---------------------------------

.. list-table:: Cluster runs for review G4
   :header-rows: 1

   * - Run
     - Change
     - Launch clock at FF, earliest / mean
     - SRAM-input hold buffers
     - Result
   * - A
     - release 1.0
     - 122.2 / 128.7 ps
     - 32
     -
   * - 1
     - A's settings
     - 116.1 / 126.8 ps
     - 151
     - setup +28.1 ps at SS, hold +6.6 ps at FF
   * - 2
     - the 398 cells that feed only SRAM inputs keep their cells
     - 105.3 / 117.2 ps
     - 181
     - the tree came out earlier at the launching registers; failed G4
   * - 3
     - and each leaf of launching registers under 128.7 ps at FF takes a
       buffer, two rounds (75 leaves)
     - 122.5 / 129.3 ps
     - 69
     - insertion 250.7 ps at SS, over the cluster's 250: failed the own check
   * - 4
     - and no buffer on a leaf already past 228 ps at SS (60 leaves)
     - 122.3 / 131.2 ps
     - 86
     - setup +45.2 ps, hold +4.0 ps (flow); insertion 247.2 ps, skew 43.3 ps

Run 4 is the grade's cluster. The launching registers are on RVT as in A
(none SLVT) and come no earlier than in A. The 86 hold buffers against A's 32
stand: 87 of the 1,277 cells between the registers and the SRAMs are SLVT,
nearly all of them inverters on the instruction registers' outputs that also
feed the decode, whose setup needs them (in A, 9). Keeping them would cost the
decode what the grade needs; the buffers cost area only.

Tile runs and revision B
------------------------

.. list-table:: Tile runs
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - Tile 1
     - A's settings, with cluster run 1
     - top setup +77.9 ps, hold +4.2 ps (flow); flat +61.6 ps at SS
   * - Tile 2
     - with cluster run 4
     - top +80.8 ps, hold +13.5 ps; flat +55.9 ps at SS, +6.9 ps hold at FF
   * - B 1
     - both changes on tile 2
     - failed: change 1 found no single cell reading all four fetch stage
       registers, since repair had buffered ``stage_valid[2]``'s output; the
       binding now looks through buffers
   * - B 2
     - both changes on tile 2
     - setup -84.0 ps at SS: the request address through the new decode to
       the new ``breakpoint`` registers, on x1 cells from synthesis, and
       -47.4 ps into the read data (``make eco-paths``)
   * - Tile 3
     - the base repaired with revision B's margin (G2)
     - top +90.9 ps, hold +13.6 ps; flat +55.9 ps at SS, +6.9 ps at FF
   * - B 3
     - and the change's cells sized for setup in the change stage
     - failed: repair rebuilt a cell of the change and the stage then read
       a net it had taken away; the stage now finds nets by name
   * - B 4
     - the same
     - setup +90.6 ps, hold +7.2 ps at FF (flow)

Before and after, routed
------------------------

.. list-table:: Worst setup slack at SS by class, routed and extracted (ps)
   :header-rows: 1

   * - Class
     - A at 1.111 ns
     - Grade, run 1
     - Grade, final
   * - Cluster: forwarding loop
     - +120.0
     - +163.0
     - +121.5
   * - Cluster: stack read
     - +76.4
     - +79.4
     - +56.5
   * - Cluster: ``result_out`` (budget 0.70 / 0.64 ns)
     - +68.5
     - +89.8
     - +80.7
   * - Cluster: other outputs
     - +178.6
     - +88.0
     - +68.7
   * - Cluster: inputs ``fetch_valid``, ``fetch_step``
     - +169.3
     - +70.9
     - +54.6
   * - Cluster: inputs ``load_read``, ``load_write``
     - +54.5
     - +80.3
     - +68.8
   * - Cluster: inputs ``load_addr``, ``load_wdata``, ``load_strobe``
     - +201.2
     - +75.3
     - +56.8
   * - Cluster: into the SRAMs
     - +228.7
     - +188.3
     - +195.6
   * - Cluster: all (``scan_en``, held in sign-off)
     - +34.9
     - +28.1
     - +45.2
   * - Tile: cluster ``result_out`` to the network
     - +163.7
     - +77.9
     - +90.9
   * - Tile: into the clusters
     - +233.3
     - +146.3
     - +123.0
   * - Tile: access engine
     - +193.1
     - +129.3
     - +177.4
   * - Tile: schedule SRAM read
     - +230.0
     - +129.3
     - +258.1
   * - Tile: links in / out
     - +267.6 / +193.4
     - +181.8 / +157.4
     - +187.0 / +158.8
   * - Tile: sequencer
     - +242.2
     - +180.5
     - +209.1
   * - Flat: north clusters to the band
     - +167.6
     -
     - +103.8
   * - Flat: south clusters to the band
     - +164.1
     -
     - +91.3
   * - Flat: band to the north clusters
     - +233.3
     -
     - +123.0
   * - Flat: all
     - +50.2
     - +61.6
     - +55.9

The figures of run 1 were read from its saved folders; the flat classes of
run 1 other than ``all`` were not recorded. The grade's ``result_out`` split
holds: the network's share was 733 ps in A, and the flat path from the north
clusters' result copies to the network registers has +103.8 ps at 1.0 ns.

Revision B's paths (review G2)
------------------------------

``make eco-paths`` (``scripts/eco_paths.tcl``) reads the worst setup slack at
SS into each group of registers that the changes lengthen, on the routed base
and on revision B:

.. list-table:: Paths that the changes lengthen (ps)
   :header-rows: 1

   * - Group
     - A, 900 MHz
     - B, release 1.0
     - B, 900 MHz now
     - Grade base
     - Grade B
   * - Read data
     - +193.1
     - +32.6
     - +91.2
     - +238.3
     - +112.3
   * - Response
     - +361.6
     - +276.0
     - +278.0
     - +232.1
     - +144.7
   * - Issue
     - +188.7
     - +236.0
     - +164.6
     - +154.2
     - +188.9
   * - Run
     - +430.5
     - +259.3
     - +256.2
     - +414.8
     - +297.1
   * - Fetch stages
     - +734.6
     - +578.4
     - +573.5
     - +478.4
     - +421.1
   * - Step gate
     - +202.6
     - +256.0
     - +189.3
     - +139.7
     - +165.4
   * - Cancel into the clusters
     - untimed (tied)
     - +366.6
     - +524.3
     - untimed (tied)
     - +430.9

Without the margin (tile run 2), the grade base had +118.7 ps into the read
data, and B missed by 47.4 ps there. With it, the base has at least the cost
that B took at 900 MHz in every group (read data 161, response 86, run 171,
fetch stages 156 ps).

The change scripts now put the new registers on the nearest clock leaves of
the anchor's ungated root, at most four a leaf, and size the change's cells
for setup. Both also changed revision B at 900 MHz: its tile now reads +91.2 ps
at SS in the flow's report (+38.1 ps before the sizing, +40.9 ps in release
1.0's sign-off). Each change stage reports the leaves it used:

.. list-table:: Leaves of change 1 on the grade's tile, SS, routed estimates
   :header-rows: 1

   * - Leaf
     - Before: sinks, arrival, skew
     - After
   * - ``clknet_leaf_8_clock_top_tap_net``
     - 6, 469.2 to 469.3 ps, 0.1 ps
     - 10, 474.2 to 474.5 ps, 0.4 ps
   * - ``clknet_leaf_10_clock_top_tap_net``
     - 7, 470.1 to 470.2 ps, 0.1 ps
     - 11, 474.5 to 475.4 ps, 0.9 ps
   * - ``clknet_leaf_9_clock_top_tap_net``
     - 7, 469.8 to 470.0 ps, 0.1 ps
     - 11, 475.4 to 476.2 ps, 0.8 ps
   * - ``clknet_leaf_13_clock_top_tap_net``
     - 3, 466.7 to 466.9 ps, 0.2 ps
     - 7, 473.3 to 474.3 ps, 1.0 ps
   * - ``clknet_leaf_11_clock_top_tap_net``
     - 5, 470.6 to 470.8 ps, 0.2 ps
     - 9, 478.1 to 480.2 ps, 2.1 ps
   * - ``clknet_leaf_12_clock_top_tap_net``
     - 3, 467.4 to 467.5 ps, 0.1 ps
     - 7, 477.0 to 481.8 ps, 4.8 ps

Change 2 adds the stop flag to ``clknet_leaf_11_clock_top_tap_net`` (skew 2.1
to 2.2 ps), and the cluster's cancel flop joins ``clknet_leaf_26_clk`` (17
sinks, skew 1.1 to 1.3 ps). At 900 MHz the same scripts spread change 1 over
six leaves too; the base sinks there now arrive at most 10 ps later
(``clknet_leaf_9_clock_top_tap_net``, 489.3 to 499.6 ps), against 25 ps on
one leaf in release 1.0. Change 1 removes 33 base cells, found by the
stage's sweep of cells that drive nothing: the same 32 synthesized cells in
both grades and one repair buffer each (``load_slew14171`` at 900 MHz,
``load_slew8681`` in the grade), listed under ``[frozen] except``.

Sign-off
--------

Each configuration of the grade was first run once with ``--record`` (its
figures went to ``runs/signoff.csv``). Then ``make signoff`` from a clean
checkout of ``704c1c7`` built and signed off all eight configurations in 186
minutes on 8 cores, renewing revision B's 900 MHz figures, and ended with exit
0::

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b_1g: 31 passed; not applicable: antenna, rebuilt, faults

Lines of the grade's reports::

   cluster_1g slack   setup/func/SS: 0.037107 ns (at least 0), scan_en to g_processor[14].u_processor.u_decode_gate.u_icg/SE
   cluster_1g ir      drop 0.4297 % (at most 0.6)
   tile_1g slack      setup/func/SS: 0.10529 ns (at least 0), u_cluster_1/result_out[9] to u_network.link_out[21]$_SDFF_PP0_/D
   tile_1g ir         drop/VDD: 2.1653 % (at most 2.4), 15.2 mV at u_cluster_3; drop/VSS: 2.1144 % (at most 2.4), 14.8 mV at u_cluster_2
   tile_1g drc        the deck ran on 337 of the die's 1681 windows; 0 violations
   tile_b_1g goals    cells_added: 266 (at most 356); cells_moved: 0 (at most 356)
   cluster_b_1g goals cells_added: 10 (at most 552); cells_moved: 0 (at most 552)
   tile_b_1g mutants  all: 100 % (at least 85), 30 of 30 caught; control: 90 % (at least 70), 18 of 20

The grade's own checks in that run: cluster utilization 55.6%, SLVT 28.5%
(cluster) and 8.3% (top), insertion 247.2 ps and skew 43.3 ps in the cluster
at SS; flat +55.9 ps setup at SS and +6.9 ps hold at FF; ``clk`` insertion
512.2 ps and skew 69.4 / 71.8 / 75.3 ps at SS / TT / FF; drop-in equal to A
at both levels, and failing on the moved clock pin; scan shift through every
chain of both levels and of revision B.

Release bars
------------

On the same clean build of ``704c1c7``, ``make release`` ran the sign-off
command's release bars on all eight configurations in 141 minutes and ended
with exit 0::

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cluster_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b_1g: 31 passed; not applicable: antenna, rebuilt, faults

The figures lines equal those of the sign-off run: setup at SS +43.3 / +172.3
/ +43.3 / +102.6 ps and hold +6.4 / +9.0 / +6.4 / +8.7 ps for cluster, tile,
cluster_b and tile_b; +37.1 / +105.3 / +37.1 / +105.0 ps and +5.7 / +8.5 /
+5.7 / +7.3 ps for the grade's four. The record check, which the release bars
run on each configuration against ``runs/signoff.csv``, passed on all eight.
