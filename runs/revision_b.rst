Revision B: the engineering changes
===================================

Revision B is built from the routed databases of revision A by two changes,
each a stage of its own: change 1 (mid-cycle stop) on the cluster and the tile,
change 2 (sticky stop flag) on the tile after change 1. Each change's cells
are synthesized alone from a module in ``eco/`` and put into the database by
``flow/common/eco.tcl``, which binds their ports by query, seeds each cell at
the median of the cells it joins, takes the fill out around the new cells,
holds every base cell and net while the new cells are legalized and repaired,
and routes the changed nets incrementally.

First runs
----------

The first tile change left 24 new registers on one clock leaf and a scan enable
leaf, and its step_sync logic far from the step gate. The flow's report showed
setup at -100.7 ps at SS on ``step_sync`` to the step gate's enable::

   Startpoint: step_sync (input port clocked by clk)
   Endpoint: u_sequencer.u_step_gate.u_icg
     54.5 1400.3 ^ eco1__260_/Y (OR2x2_ASAP7_75t_L)
     80.0 1480.3 ^ load_slew14446/Y (BUFx2_ASAP7_75t_R)
        -100.7   slack (VIOLATED)

The gate of that path stood 90 um from the step gate, pulled there by the mean
of far connections. Seeding each cell at the median of its neighbours on nets
of 12 pins or fewer, and synthesizing the change with ``step_sync`` arriving at
800 ps, took the path to +91.8 ps.

The cluster's change first missed hold by 4.4 ps at FF on ``spare_in[0]`` to
the cancel flop: the repair on placement estimates saw no violation. A second
hold round on routed estimates, with the port budgets taken again from the
routed clock arrivals, now adds one buffer and meets it (+7.4 ps, as in A).

Sign-off's electrical check then failed on 38 scan enable pins at 355 ps of
slew against 320 ps, in revision A as well as B. The functional constraints
hold ``scan_en`` low, and the repair took its tree for a constant; the tile's
repairs now run with ``scan_en`` free (a change of the base flow), and the new
registers of a change take the scan enable through a buffer of their own.

Changes
-------

.. list-table:: Each change, from the flow's reports
   :header-rows: 1

   * - Change
     - Cells at start
     - Added
     - Swept
     - Fill taken out
     - Setup / hold at SS, hold at FF
   * - Cluster, change 1
     - 25,925
     - 9
     - 0
     - 37
     - +44.2 / +32.3, +7.4 ps (A: the same)
   * - Tile, change 1
     - 18,495
     - 229
     - 33
     - 780
     - +43.9 / +34.6, +10.8 ps (A: +163.7 / +47.4, +12.0)
   * - Tile, change 2
     - 18,691
     - 41
     - 0
     - 339
     - +32.6 / +32.8, +10.1 ps

The tile's worst path after both changes runs from the AXI request address to
the access engine's read data through the new register decode, a path between
``axi_clk`` and ``clk`` that revision A had with more margin. The swept cells
are the old next-state logic of the sequencer's issue registers, which change 1
replaces whole; sign-off's frozen check lists them as removed, and
``signoff/tile_b.toml`` names them.

New flops, clock leaves and chains
----------------------------------

.. list-table:: Clock leaves that the new flops join, slow corner, routed estimates
   :header-rows: 1

   * - Change
     - Leaf
     - Before
     - After
   * - Cluster, change 1
     - ``clknet_leaf_20_clk``
     - 17 sinks, 254.0 to 254.6 ps
     - 18 sinks, 254.8 to 255.5 ps
   * - Tile, change 1
     - ``clknet_leaf_11_clock_top_tap_net``
     - 3 sinks, 483.2 to 483.3 ps
     - 27 sinks, 506.3 to 509.3 ps
   * - Tile, change 2
     - the same leaf
     - 27 sinks, 506.3 to 509.3 ps
     - 28 sinks, 508.4 to 511.3 ps

The tile leaf's three base sinks arrive 25 ps later with the new flops on it;
the flat clock check still reads 53.9 ps of skew across the tile at SS
(limit 100). Each cluster's cancel flop joins the chain between
``execute_valid`` and ``decode_valid``; the tile's 24 registers of change 1
join one segment, and the stop flag another. The scan shift check passes
through every chain of revision B (``make b-own-checks``).

Forwarding loop
---------------

The cancel reaches the result flops through the execute enable of the result
and stack row clock gates. ``make loop-paths`` reads the routed cluster at SS
with its parasitics::

   build/cluster    results[15] -> results[1]          120.0 ps
                    execute_valid -> g_row_gate[52]     260.9 ps
   build/cluster_b  results[15] -> results[1]          120.0 ps
                    cancel -> g_row_gate[52]            202.0 ps

The loop itself is unchanged, and the cancel's path to the row gates keeps
202 ps of setup slack.

Equivalence
-----------

``make eco-equivalence`` proves each change's routed netlist against its
patched RTL, the cluster in mode replace and the tile in mode settled with
``test_mode`` held off::

   build/cluster_b  EQUIVALENT (exit 0) mode replace
   build/tile_b1    EQUIVALENT (exit 0) mode settled
   build/tile_b     EQUIVALENT (exit 0) mode settled

In mode replace the tile's check paired none of the registers behind the AXI
clock divider and gave no answer (exit 2); with registers paired by name it
stopped on ``axi_arready`` with registers that no name pairs.

Sign-off
--------

``make signoff`` from a clean checkout of commit ``b63935e`` (86 minutes on
eight cores for both revisions) built revision B from the routed base, proved
the three changed netlists, ran the own checks on B's folders and the sign-off
command on ``cluster_b`` and ``tile_b``::

   SIGNOFF PASS cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 31 passed; not applicable: antenna, rebuilt, faults

Lines from the tile's run::

   PASS  frozen       6 of 6 items passed
   pass cells_added: 270 (at most 372)
   pass cells_moved: 0 (at most 372)
   drop/VDD 1.9466 % (at most 2), 13.6 mV at u_cluster_3 (307.356, 346.95)
   drop/VSS 1.9009 % (at most 2), 13.3 mV at u_cluster_2 (99.9, 351.27)

.. list-table:: Revision A against B, from that run
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Cluster setup / hold, func, SS
     - +43.3 / +31.0 ps
     - +43.3 / +31.0 ps
   * - Cluster hold, FF
     - +6.4 ps
     - +6.4 ps
   * - Tile setup / hold, func, SS
     - +172.3 / +45.0 ps
     - +40.9 / +31.8 ps
   * - Tile hold, func / shift, FF
     - +12.6 / +9.0 ps
     - +9.8 / +8.7 ps
   * - Flat setup, func, SS
     - +50.2 ps
     - +32.6 ps, ``u_core_access.read_data[2]``
   * - Static drop, VDD / VSS
     - 1.95% / 1.90%
     - 1.95% / 1.90%
   * - Tile power
     - 251.7 mW
     - 251.7 mW
   * - Mutants, tile, all / control
     - 29 / 18
     - 30 / 18
   * - Coverage, lines / branches
     - 97.4% / 96.8%
     - 97.8% / 97.3%

The drop peaks at the same two points in both revisions, at the north
clusters' feed points, so the changes' cells in the band do not move it.
The tile's setup margin in B rests on the AXI-to-core path through the new
register decode; it is positive at every corner and in the flat check.

Release
-------

On the same build, ``make release`` ran the command's release bars on all four
configurations in 70 minutes::

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 31 passed; not applicable: antenna, rebuilt, faults

After release 1.0
-----------------

The figures above are release 1.0's. For the 1.0 GHz grade the change
scripts were improved, and the same scripts build revision B at 900 MHz: the
new registers of a change spread over the nearest clock leaves of their root,
at most four a leaf, and the change's cells are sized for setup in the change
stage. At 900 MHz the tile's change 1 now adds 245 cells and change 2 adds 40
(285 of 372), the six leaves of change 1 take four registers each and their
base sinks arrive at most 10 ps later (25 ps on one leaf before), and the
flow reads +91.2 ps of setup at SS (+38.1 ps with the leaves spread but no
sizing). ``runs/grade_1g.rst`` records these runs and the grade's; the renewed
sign-off figures are in ``runs/signoff.csv``.
