Spare cells and revision C: run record
======================================

The 1.0 GHz grade's base gets spare cells at both levels, revisions A and B of
the grade are closed again on it, and revision C is made on revision B's
routed grade tile in metal alone. This record follows the runs in order,
failed ones included. The flow ran on 4 threads a level (cores 0 to 3 for the
cluster, 4 to 7 for the tile); figures from the finish stage are the flow's
own timing of the extracted layout at SS and FF, and the clock figures are the
cluster's own clock check (``make GRADE=1g cluster-own-checks``). Release
1.1's figures are those of its sign-off record.

Spare islands
-------------

Each island holds two SDFHx1 scan flops, two INVx2, a BUFx6f, NAND2x1, AND2x2,
AOI22x1, NOR2x1, OR2x2, XOR2x1, OAI22x1, a TIEHIx1 and a TIELOx1, all RVT
(``flow/common/spares.tcl``). The islands are created and fixed by query
before global placement at centres given in each level's grade settings; each
cell takes the free site nearest to its centre. Flops have D on the island's
tie-low net, SE on the scan enable, and are stitched into the chains like any
scan flop. Every other spare is held from repair and from the change scripts'
sweep, and the flops are held from repair once stitched.

.. list-table:: Spare cells of the grade
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Share of the level's cells
   * - Cluster
     - 12 over the processor block (6 x 2), 8 in the pin channels without flops
     - 264 (24 flops)
     - 0.93%
   * - Top
     - 19: a 5 x 2 band grid whose upper middle island is five around the
       sequencer, control registers and access engine, two in the column, one
       by the clock hub, two by the north clusters' ports
     - 266 (38 flops)
     - 1.4%

The top's share is above the 1% the plan asks for. The distance rule (every
placed cell within about 50 um of an island) needs 16 islands over the band,
the column, the vertical channel and the rows by the north ports, and revision
C needed three more around the control registers (run C2 below).

Cluster runs
------------

.. list-table:: Cluster closure with spares (SS insertion and skew: own clock check; setup, hold: finish stage)
   :header-rows: 1

   * - Run
     - Spare flops' clock
     - Insertion SS (ps)
     - Skew SS (ps)
     - Setup SS / hold FF (ps)
     - SRAM-input hold buffers
   * - Release 1.1
     - no spares
     - 247.2
     - 43.3
     - +45.2 / +4.0
     - 86
   * - 1
     - tree sinks, flops in every island
     - 270.1 (fail)
     - 45.4
     - +22.2 / +4.5
     - 11
   * - 2
     - tree sinks, no flops in the channels
     - 256.0 (fail)
     - 38.7
     - +17.9 / +6.5
     - 23
   * - 3
     - no spare flops at all (probe)
     - 238.9
     - 43.5
     - +20.3 / +6.9
     - n/a
   * - 4
     - root leaves with registers alone
     - stopped in the tree stage
     -
     -
     -
   * - 5, 6
     - own buffer, tap by estimate
     - stopped: flops at 175 to 262 ps
     -
     -
     -
   * - 7
     - own buffer, tap within 40 um, delayed to the mean
     - 250.7 (fail)
     - 45.9
     - +11.1 / +5.8
     - 40
   * - 8
     - as 7, SRAM launch cap 224 ps
     - 252.7 (fail)
     - 43.3
     - +33.4 / +6.5
     - n/a
   * - 9
     - as 7, SRAM launch cap 218 ps
     - 245.2
     - 43.4
     - +32.6 / +2.2
     - 60
   * - 10
     - as 9, route hold margin 15 ps
     - 241.3
     - 42.7
     - +33.9 / +5.7
     - 60

Run 1 took the spare flops as sinks of the ungated root in the tree builder.
Every register came later: the clock gates' arrival rose from 118 to 158 ps
(release 1.1) to 147 to 187 ps, because the flops in the pin channels, up to
90 um north of the processor block, stretched the tree's top levels. Run 2
left the channel islands without flops and still read 256.0 ps; run 3, with no
spare flop at all, read 238.9 ps, so the flops as tree sinks cost the tree
itself 17 ps. From run 4 on, the tree is built without the spare flops, which
then take the ungated root's clock. Run 4 looked for leaves of the root that
carry registers alone: there are few, 110 to 150 um from the islands. Runs 5
to 7 give each island's pair a buffer of its own on a root net within 40 um,
chosen so that the pair arrives with the register mean, and add up to three
buffers where the pair still comes early: the flops then arrive at 198.6 to
210.0 ps on the placement estimate, against a target of 212.2 ps.

The insertion then rested on the leaves that the grade delays for the SRAM
inputs' hold (design review G4): two of them reached 250.7 and 252.7 ps. Their
cap on the SS arrival before the delay came down from 228 to 218 ps (run 9),
which delays 19 leaves instead of 55 and leaves 60 SRAM-input hold buffers,
fewer than release 1.1's 86. Sign-off of run 9 then read -1.2 ps of hold at FF
on ``scan_in[0]`` into the first chain flop (the finish stage read +2.2 ps);
run 10 repairs with 15 ps of hold margin on global routes.

::

  clock tree ss: 3404 registers, insertion 241.3 ps (limit 250, ...), skew 42.7 ps (limit 50) PASS
  clock tree tt: 3404 registers, insertion 189.5 ps (limit 250, ...), skew 35.7 ps (limit 50) PASS
  clock tree ff: 3404 registers, insertion 163.4 ps (limit 250, ...), skew 32.7 ps (limit 50) PASS
  utilization: 56.5% (3727 um2 of cells over 6600 um2 placeable, limit 60%) PASS
  vt share: SLVT 7256, LVT 3963, RVT 17283 of 28502 cells, SLVT 25.5% (limit 35%) PASS

The grade before and after
--------------------------

Release 1.1's figures against those of the clean run of the spare cells'
commit (the sign-off command and the own checks; path classes by ``make
GRADE=1g path-classes STAGE=final`` on the same layouts).

.. list-table:: Worst setup slack at SS by class, routed and extracted (ps)
   :header-rows: 1

   * - Class
     - Release 1.1
     - With spares
   * - Cluster: forwarding loop
     - +121.5
     - +112.2
   * - Cluster: stack read
     - +56.5
     - +58.6
   * - Cluster: ``result_out``
     - +80.7
     - +79.3
   * - Cluster: other outputs
     - +68.7
     - +94.5
   * - Cluster: inputs ``fetch_valid``, ``fetch_step``
     - +54.6
     - +122.2
   * - Cluster: inputs ``load_read``, ``load_write``
     - +68.8
     - +173.4
   * - Cluster: inputs ``load_addr``, ``load_wdata``, ``load_strobe``
     - +56.8
     - +138.8
   * - Cluster: into the SRAMs
     - +195.6
     - +228.3
   * - Cluster: all (``scan_en``, held in sign-off)
     - +45.2
     - +43.5
   * - Tile: cluster ``result_out`` to the network
     - +90.9
     - +56.6
   * - Tile: into the clusters
     - +123.0
     - +133.1
   * - Tile: access engine
     - +177.4
     - +179.8
   * - Tile: schedule SRAM read
     - +258.1
     - +233.5
   * - Tile: links in / out
     - +187.0 / +158.8
     - +235.9 / +118.9
   * - Tile: sequencer
     - +209.1
     - +175.6
   * - Flat: north clusters to the band
     - +103.8
     - +59.3
   * - Flat: south clusters to the band
     - +91.3
     - +57.1
   * - Flat: band to the north clusters
     - +123.0
     - +133.1
   * - Flat: all
     - +55.9
     - +56.1

.. list-table:: The grade's other figures, revision A
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares
   * - Cluster setup at SS / hold at FF (sign-off)
     - +37.1 / +5.7 ps
     - +37.2 / +4.3 ps
   * - Tile setup at SS / hold at FF, func and shift (sign-off)
     - +105.3 / +12.5 / +8.5 ps
     - +57.1 / +11.6 / +11.6 ps
   * - Cluster insertion / skew at SS (own check)
     - 247.2 / 43.3 ps
     - 241.3 / 42.7 ps
   * - Tile ``clk`` insertion at SS / skew at FF (flat)
     - 512.2 / 75.3 ps
     - 507.0 / 76.1 ps
   * - SLVT share, cluster / top
     - 28.5% / 8.3%
     - 25.5% / 7.9%
   * - SRAM-input hold buffers in the cluster
     - 86
     - 60
   * - Cells, cluster / top (sign-off's placed cells)
     - 27,635 / 17,837
     - 28,502 / 18,762
   * - Power, cluster / tile (TT, workload)
     - 60.4 / 279.8 mW
     - 60.6 / 280.9 mW
   * - Leakage, cluster / top
     - 1.166 / 0.679 mW
     - 1.154 / 0.679 mW

The tile's setup margin falls from +105.3 to +57.1 ps, on the paths from the
clusters' result copies into the network (flat +59.3 ps from the north
clusters, +57.1 ps from the south ones; release 1.1 +103.8 and +91.3 ps).
Those nets pass the islands in the vertical channel and in the rows by the
north clusters' ports. The top's spare
flops are its earliest clock sinks (436.1 ps at SS against a latest register
at 507.0 ps), which sets the flat skew.

Tracing the tile's setup loss
-----------------------------

One of the worst paths, ``u_cluster_3/result_out[7]`` into
``u_network.lanes[14]``, traced on release 1.1's and release 1.2's grade
layouts by ``make GRADE=1g path-trace-tile`` and ``path-trace-cluster``
(``scripts/path_trace.tcl``: the router's timer at SS on the flow's own
extraction, so its slacks differ from sign-off's by a few ps; release 1.1's
from its build of ``704c1c7`` kept on this machine, release 1.2's from
``a7f2812``). The slack falls from +220.5 to +58.8 ps (-161.7 ps):

.. list-table:: Path ``u_cluster_3/result_out[7]`` to ``u_network.lanes[14]``, SS
   :header-rows: 1

   * - Part of the path
     - Release 1.1
     - Release 1.2
     - Change
   * - Launch clock at the cluster's pin
     - 245.3 ps
     - 247.7 ps
     - +2.4 ps
   * - Cluster clock to ``result_out[7]`` (its view)
     - 364.5 ps
     - 387.7 ps
     - +23.2 ps
   * - Port to the end of the broadcast buffers
     - 253.0 ps, 5 cells
     - 357.3 ps, 9 cells
     - +104.3 ps
   * - Lane select logic, 6 gates
     - 273.4 ps
     - 302.9 ps
     - +29.5 ps
   * - Required time
     - 1356.8 ps
     - 1354.5 ps
     - +2.3 ps

In the cluster, the output register ``result_copy[7]`` is clocked 12.3 ps
later (216.5 against 228.8 ps, its gated branch of the rebuilt tree) and
stands 5.4 um farther from its port; the cluster's own slack to the port
falls from +125.1 to +111.2 ps. At the top, the broadcast net runs down the
column at x = 205 to 208 um in both. In release 1.1 it turns east at
(232.6, 86.1) um into two fanout buffers in series (BUFx6f, SLVT). In release
1.2 it runs on to y = 91.3 um, turns east north of the five islands packed
around the control registers (centres from 224 to 240 um in x and 71 to 89 um
in y, on the spot of release 1.1's turn), reaches x = 276 um and comes back
west, through four fanout buffers in series (BUFx3, LVT). The lane select
logic sits 5 um farther east. So the loss lies in the top's placement around
the packed islands and in the repair's buffering of one broadcast net, plus
23 ps of the cluster's output. No run without the packed islands was made to
prove the share of each; the islands stay where revision C needs them.

Tile runs
---------

The top's spare flops are sinks of the ungated root when the tree is built,
since the top's tree has room (its insertion limit is 595 ps); they come
earliest of the top's registers (439.5 ps at SS against a latest of 507.1 ps,
flat skew 67.6 ps of 100). Run T1 stopped in the tree stage: the trunk moves
every register off the port net, and a held spare flop cannot be moved, so the
flops are freed at the start of the stage. Run T2 closed at +61.2 ps, but the
repair behind the tree had taken out the input buffer of ``step_sync`` and
left the port on a gate, which revision B's change script found when it
looked for that buffer; the repairs now hold the nets between the ports and
their buffers. In run T3 chain 3 of the top ended on a spare flop, held before
the ports took their buffers, so ``scan_out[3]`` had none and flat hold read
-1.3 ps at FF; the flops are now held right after the port buffers (+4.9 ps).
Sign-off's timing of T3 then read -3.8 ps of hold in shift mode at FF on
``axi_awaddr[13]``, and the grade's tile repairs now keep 15 ps of hold margin
on the AXI inputs against their own clock's mean.

Revision B on the new base
--------------------------

Revision B's change scripts ran unchanged on each rebuilt base. Its first
change removes 34 base cells on the final base (release 1.1: 33, among them
the repair buffer ``load_slew8681``, which the rebuilt base does not have;
the earlier bases of this record gave 32 and then 34 with other names).
``make GRADE=1g frozen-except`` writes the list into
``signoff/tile_b_1g.toml`` from the change report, and ``frozen-except-check``
fails on a stale list::

  frozen except: signoff/tile_b_1g.toml lists 33 cells, build/tile_b1_1g/reports/eco.txt
  removes 32; missing [], extra ['load_slew8681']

Sign-off's electrical check of revision B then read 304.6 ps of slew at
``u_cluster_2/spare_in[0]`` against 302.4 ps: the change's repair, on
placement estimates, left the cancel to the north clusters on one buffer over
some 200 um. With 10% of each slew limit in hand it read 316.0 ps, since the
repair still saw no fault; the grade's change now buffers its wires every
100 um, which passes. A run that gave revision B's repair 120 ps more setup
margin on ``breakpoint`` (for revision C's gates behind it) gained revision C
6 ps and was dropped.

Revision C
----------

Revision C's RTL patch adds ``advance`` and the update of ``breakpoint``; the
change script ``flow/tile/eco3.tcl`` builds the same function from spare
cells on revision B's routed grade tile. The nets it reads are found by
``scripts/net_functions.py``, which simulates revision B's netlist on random
register states (with the register decode forced on part of the vectors) and
matches every net against functions of the registers in ``eco/eco3/nets.py``:
the sequencer's ``issue_step >= last_step``, its increment bits (3, 4 and 5
only inverted, bit 6 only as the carry into it, which a spare XOR completes),
the breakpoint's access decode, revision B's next state of ``breakpoint`` in
both polarities, and revision A's version bit 0. The proof of the changed
netlist against the patched RTL stands behind the match.

.. list-table:: Revision C's change runs (finish stage, worst setup at SS)
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Cause, and what the next run changed
   * - C1
     - -545.2
     - Two islands by the control registers; spares 60 to 85 um away, weak
       gates on long wires, the write decode through five of them. Three more
       islands went by the control registers.
   * - C2
     - -14.0
     - The write decode through NOR, NAND, AOI22 and INV, each select loading
       four bits. The selects were built twice.
   * - C3
     - -8.7
     - The decode's inverted net was tapped, one gate ahead of each bit.
   * - C4
     - +39.3
     - Met; then the base was rebuilt with port buffers at every chain end.
   * - C5
     - -76.7
     - Revision B's old next state passed an AOI22 and an inverter. Each bit
       then took it in the polarity its gate needs.
   * - C6
     - -34.5
     - Six selects loaded revision B's weak decode gate. They took it
       through the island's strong buffer (+50.1 ps with revision B's extra
       margin, +29.3 ps without it).
   * - C7 to C9
     - +16.0, -22.3, -70.3
     - Rebuilt bases (AXI input hold margin, revision B's 100 um wires); one
       breakpoint register stands 40 um south of the others, and the bits'
       gates were taken from islands 20 to 35 um away.
   * - C10, C11
     - -63.3, -106.1
     - A select group of its own for the far register; the decode formed again
       from the register decode and the request's write and strobe; the five
       islands packed around the registers. The resume step's NAND gates, placed
       last, came from islands 70 to 125 um away.
   * - C12
     - +34.3
     - The and-or bits take the resume step's increment directly and invert
       their output; every gate of the change stands within 35 um of the cells
       it serves.

On the final build the change uses one spare flop and 36 spare gates of six
islands, rewires the eight breakpoint inputs and read data bits 9 and 16, and
routes only the nets whose pins changed; no cell is added, removed, moved or
resized. The change's ends, worst slack before (revision B) and after
(``make GRADE=1g change-paths``)::

  change paths of build/tile_b_1g at ss:  breakpoint 124.6, read data 9 152.7, identity 199.4, advance none timed
  change paths of build/tile_c_1g at ss:  breakpoint 34.3, read data 9 97.1, identity 215.0, advance 75.5
  change paths of build/tile_b_1g at ff:  breakpoint 77.9, read data 9 88.6, identity 85.8, advance none timed
  change paths of build/tile_c_1g at ff:  breakpoint 51.5, read data 9 103.8, identity 94.2, advance 84.2

Sign-off
--------

``make GRADE=1g signoff-grade`` on a clean checkout of ``a7f2812`` (89
minutes, the sign-off command on 14 cores, each configuration with
``--record``)::

  SIGNOFF PASS cluster_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tile_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS cluster_b_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tile_b_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS tile_c_1g: 30 passed; not applicable: antenna, rebuilt, faults, record

Revision C's configuration freezes ports, pins, pin order, outline and base
layers against revision B's routed grade tile: ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0, and 88 nets
differ in their wires. Its tile reads +48.8 / +199.3 / +257.9 ps of setup at
SS, TT and FF and +11.7 ps of hold at FF (revision B: +56.6 / +200.6 / +258.9
and +11.7 ps). The spare inventory of the same run::

  spares cluster_1g: 264 cells in 20 islands (0.93% of 28502), 24 flops at 194.8 to 210.5 ps (limit 240),
    insertion 238.2 ps, farthest cell 24.7 um (limit 50) PASS
  spares tile_1g: 266 cells in 19 islands (1.42% of 18762), 38 flops at 436.2 to 455.1 ps, insertion 458.7 ps,
    farthest cell 52.6 um (limit 55), islands near u_sequencer 2, u_control_registers 5, u_core_access 4 PASS
  spares tile_c_1g: 266 cells in 19 islands (1.40% of 19002), 38 flops at 436.2 to 464.3 ps, insertion 470.7 ps,
    farthest cell 52.6 um (limit 55), islands near u_sequencer 4, u_control_registers 4, u_core_access 4,
    37 used, 229 left PASS
  spares: failed on each damaged cluster as it must

The inventory's insertion is the latest arrival of the level's own registers
in its own timing; the flat clock check gives the tile's (507.0 ps at SS).
The 900 MHz grade's part then ran on the same checkout (``make GRADE=
signoff-grade``) and passed on ``cluster``, ``tile``, ``cluster_b`` and
``tile_b`` with every own check, against their recorded figures.

Release bars
------------

On the same clean build of ``a7f2812``, ``make release PIN_CPUS=0-13`` ran
the sign-off command's release bars on all nine configurations in 113 minutes
and ended with exit 0::

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cluster_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tile_c_1g: 31 passed; not applicable: antenna, rebuilt, faults

The figures lines equal those of the sign-off run: setup at SS +43.3 / +172.3
/ +43.3 / +102.6 ps and hold +6.4 / +9.0 / +6.4 / +8.7 ps for ``cluster``,
``tile``, ``cluster_b`` and ``tile_b``; +37.2 / +57.1 / +37.5 / +56.6 /
+48.8 ps and +4.3 / +11.6 / +4.3 / +11.7 / +11.7 ps for ``cluster_1g``,
``tile_1g``, ``cluster_b_1g``, ``tile_b_1g`` and ``tile_c_1g``. The record
check, which the release bars run on each configuration against
``runs/signoff.csv``, passed on all nine.

Revision D on the spares as placed
----------------------------------

The five islands packed by the sequencer and the control registers were added
after revision C's first change runs (C1 above), and the base was rebuilt
between those runs, so revision C was fitted to its base. Revision D is the
first change made on a base that was not rebuilt for it: release 1.2's islands
stay where they are, and revisions A, B and C rebuild identical by checksum.

The spares as placed served revision D, at a cost. Revision C had taken every
AND2 and NAND2 of the packed islands, so revision D built its gates there from
AOI22 gates with paired inputs, OR2, NOR2 and inverters, and took the three
gates that feed only spare flops' data inputs from islands 3 and 7, 55 to 60 um
away. The AXI slave had no island within 20 um; the island 30 um from the
reset synchronizer served it. The binding path was not a distance but the
request decode, which reads aborted at the head of revision B's long write
decode: with the pending reset formed by gates in that path the tile missed by
320.9 ps, and with aborted and the later reset stages held a cycle ahead in
spare flops it met with +39.1 ps at SS. ``runs/revision_d.rst`` has the runs;
56 of the top's 266 spares are used by revisions C and D, and 210 are left.
