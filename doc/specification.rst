Emulation processor tile
========================

The tile is the compute unit of a 64-tile emulation processor chip in ASAP7.
It runs at 900 MHz (1.111 ns) at the SS corner (0.63 V, 100 C), and in a
second speed grade at 1.0 GHz (`Speed grade: 1.0 GHz`_). A compiled
program executes one step per core cycle. In every step each of the tile's
``4 * PROCESSORS`` Boolean processors evaluates one LUT4, takes its operands
through its cluster's scheduled crossbar and writes its result to its own value
stack. With ``PROCESSORS`` = 16 the tile performs 64 LUT4 evaluations per
cycle, and an emulated design cycle takes up to 256 cycles.

What is visible at the ports and registers is specified in the tile interface
document. This document is the implementation plan: structure, sizes, clocks,
floorplan and budgets. The design review table records the faults that were
found in the plan and the test or run that covers each. Everything up to
`ECO readiness`_ describes revision A, which revision B keeps except where
`Revision B`_ says otherwise. Revisions C and D, made only in the 1.0 GHz
grade, are described in `Revision C`_ and `Revision D`_.

Structure
---------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Contents
   * - Top
     - ``tile``
     - Sequencer, network with five schedule SRAMs, inbound and outbound link
       registers, AXI4-Lite slave and core access engine, AXI clock divider,
       reset synchronizers
   * - Partition
     - ``cluster``, placed four times as ``u_cluster_0`` (southwest),
       ``u_cluster_1`` (southeast), ``u_cluster_2`` (northwest) and
       ``u_cluster_3`` (northeast)
     - ``PROCESSORS`` processors with value stacks, the operand crossbar,
       ``ceil(PROCESSORS / 2)`` instruction SRAMs and the window load port

``PROCESSORS`` is set in the package (``rtl/tile_pkg.sv``). The cluster is
instantiated without a parameter override, so every level takes the package's
value. The architecture accepts 12 to 20 processors; throughput follows.

Sizing
------

``PROCESSORS`` stays at the planned 16. The first synthesis at each size gave
these cluster counts, with every flop kept and before scan:

.. list-table:: Cluster cells by ``PROCESSORS`` (first synthesis)
   :header-rows: 1

   * - ``PROCESSORS``
     - 12
     - 13
     - 16
     - 20
   * - Cells
     - 14,711
     - 16,595
     - 21,319
     - 29,076

16 is the value nearest the planned 22,000 cells per cluster. The flow's
synthesis of the cluster gives 20,017 cells (3,380 flops, 90 clock gates and
8 SRAMs), and the top alone 9,990 cells (1,182 flops and 5 SRAMs), so the
tile synthesizes to about 90,000 cells. Scan, port buffers, the clock trees,
hold repair and taps bring the routed cluster to 25,918 cells. At 20
processors ten SRAMs would widen the cluster and the forwarding loop, and the
floorplan and loop budget would have to be derived again.

Step pipeline
-------------

The sequencer issues one step number per cycle. The clusters fetch the
instructions of that step from their SRAMs, decode them one cycle later and
execute them in the cycle after that. The table in the interface document
gives the edge of each stage. The top's schedule SRAMs latch their
address one edge after the clusters' SRAMs, so that the network selects of a step are
registered on the same edge as the clusters' decoded operand selects.

Every register on a step's path (result, result copy, stack write, network,
lane and both link registers) loads only on the edge on which its step
executes. Idle cycles between emulated cycles change nothing, so a transfer
across the wrap from the last step to step 0 behaves as in an unbroken run.

Latencies:

* A result is usable by every processor of its cluster in the next step,
  through the forwarding select. The loop from the result flop through the
  forwarding select and the LUT4 back to the result flop is one cycle and
  crosses the processor block of the cluster.
* A result reaches an operand in another cluster three steps later: result
  copy, network register, lane register. The requirement allows four, so one
  stage is held in reserve.

Cluster
-------

Each processor has a value stack of 64 one-bit entries in flops with four read
ports, a LUT4, a result flop and a result copy flop. The operand crossbar has
an address half and a data half. In the decode cycle, each stack read port
address is formed as the OR of the entries named by all operands on that
port's position that select the stack. In the execute cycle each port's value
returns to those operands. A crossbar in which any operand reaches any port
would need a port field in every operand select, for which the 64-bit
instruction has no room.

Instruction loading uses a 32-bit window. Each write reads the row, replaces
the strobed bytes of one word and writes the row back, because the SRAM has no
write mask. The kit's SRAM simulation model ORs each write into the row, so
the project simulates with its own model that overwrites, as the macro does.

Top
---

The network selects from 96 sources (64 result copies and 32 inbound link
register bits) for 80 outputs (12 lanes per cluster and 32 outbound link
bits). Each select is an 8-bit field, so one step of schedule is 640 bits in
five 256x128 SRAMs. The 96-to-1 select sits between the clusters'
``result_out`` and the network registers, so the cluster's output budget
allows for it.

The AXI4-Lite slave runs on ``axi_clk``. It forwards every access over a
level request and acknowledge to a core-domain access engine, which holds the
control registers and serves the SRAM windows. Both sides are clocked from
``clk`` and the paths between them are timed, so no synchronizer is needed.

Clocks, resets and test
-----------------------

``axi_clk`` is made by a free-running divide-by-two of ``clk`` whose phase is
loaded from ``axi_phase`` only while the core reset is active. A kit clock
gate passes every second ``clk`` pulse, enabled by the divider flop's next
state, and passes every pulse in ``test_mode``. The generated clock is defined
on that gate's output. A gate rather than a multiplexer after the flop keeps
the AXI registers on the same clock edge as the core registers in simulation,
where a clock taken from a flop output would let them see the core's new
values.

``rst_n`` and ``rst_axi_n`` are each synchronized by two flops in their own
domain and act synchronously. The core reset passes through one more register
in the top and one at each cluster's input; the top's own core logic uses a
register on the same edge, so the top and all clusters leave reset together,
four edges after ``rst_n`` is first sampled high.

The design has full scan with four chains at the tile. Each cluster has four
chains, and tile chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of
clusters 0 to 3 and then the top's segment ``k`` to ``scan_out[k]``. The top's
segment comes last, so that stitching rewires only the ``scan_out`` ports and
every cluster input keeps the driver that the RTL gives it. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1. Register banks with an enable use the kit's integrated
clock gate (``ICGx1_ASAP7_75t_R``) behind a wrapper, with its test enable on
``scan_en``. The kit's scan flop has no asynchronous reset, which is why both
resets act synchronously.

Floorplan
---------

The SRAMs stand upright (R0 or MY), because their signal pins lie on M4 along
one 84 um edge and M4 runs horizontally. Inside a cluster the instruction
SRAMs stand in a row along the north edge in mirrored pairs, so that each
pair's pins face a shared pin channel of 12 to 15 um. The processor block lies
south of the row, next to the ports at the east end of the south edge.

Utilization is standard-cell area over the placeable area, which is the core
less the macros and the blocked parts of their halos and channels. The
cluster starts at 46%.

.. figure:: images/cluster.png
   :width: 100%

   The routed cluster, drawn by ``make cluster-picture-doc`` with the routing,
   the power grid and the fill hidden. The eight instruction SRAMs stand along
   the north edge in mirrored pairs, and the F3 registers line the four pin
   channels. The processor block fills the south part, and the ports lie at
   the east end of the south edge.

The tile is square, with the clusters in a 2x2 array and plain 12 um channels
between them. The west clusters are placed as drawn and the east clusters
mirrored about the vertical axis, so each cluster's ports and clock pin lie at
the inner end of its south edge next to the vertical channel. The top's logic
and the five upright schedule SRAMs fill a band along the south edge. The
inbound link enters on the west edge, the outbound link leaves on the east
edge, and AXI4-Lite, ``step_sync``, the resets and the scan ports are on the
south edge. The clock pin is at the southwest corner, at the chip's clock-tree
tap. Nets of the north clusters reach the band on M7 over the south clusters.

.. list-table:: Derived outlines
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Cluster width
     - 195.48 um
     - 8 SRAMs of 16.72 um, 4 pin channels of 14.04 um, 3 gaps of 1.08 um
       between pairs, and the core margin
   * - Cluster height
     - 113.40 um
     - 84 um SRAM row and 98 rows of 0.27 um for the processor block; the
       row count keeps every SRAM pin on an M4 track
   * - Cluster placeable area
     - 6,600 um2
     - the core less SRAMs, halos and the blocked middle of each channel;
       3,025 um2 of cells with scan gives 46% at the start
   * - Tile outline
     - 407.43 um square
     - two cluster widths and the vertical channel
   * - Vertical channel
     - 11.98 um
     - at most 12 um; the east column is moved by less than a track so that
       the mirrored cluster pins land on the tile's tracks
   * - Horizontal channel
     - 7.56 um
     - the row pitch of 120.96 um is 14 strap pitches, so one M8 pattern lies
       over both cluster rows; the next value on the pitch, 16.20 um, would
       break the 12 um limit
   * - South band
     - 168.48 um
     - the rest of the square; it holds the five schedule SRAMs upright
   * - Cluster M6 straps
     - 0.288 um wide, 8.64 um pitch, VDD at 3.24 um and VSS at 7.56 um
     - repeated by the tile's M8 straps directly above

Clusters route signals on M2 to M6 and the top on M2 to M7. M8 and M9 carry
the tile's power mesh. The cluster grid ends in horizontal M6 straps, which
are its supply pins, with M5 straps across each SRAM's M4 supply pins. The
tile's horizontal M8 straps lie directly over the cluster M6 straps and join
them with via stacks through M7, so the clusters are placed on a multiple of
the strap pitch.

Clock tree
----------

The core clock enters at the southwest corner. A trunk runs along the band to
the foot of the vertical channel and up to one balanced point between the four
cluster clock pins, which it feeds with equal branches. The top's registers
take taps of matching delay. SRAM clock pins hang on the register tree, at a
tap that reaches them before their launching registers, so that the SRAMs'
input hold is met by the clock arrival rather than by hold buffers.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Item
     - Limit
     - Split
   * - Insertion delay of ``clk`` from the corner pin
     - 595 ps
     - about 330 ps to each cluster clock pin, at most 250 ps inside
   * - Insertion delay of ``axi_clk``
     - 714 ps
     -
   * - Skew across the tile
     - 100 ps
     - at most 30 ps between cluster pins, 50 ps inside a cluster

Power
-----

The static IR-drop limit of 3% per rail is shared as 1.0% inside the cluster
and 2.0% from the tile's feed points to the cluster pins and top cells. Each
SRAM is counted at 4 mW.

The tile's drop peaks at the clusters, not in the band. The solver takes each
cluster's current in at the middle of each of its M6 supply straps, and the
worst points are there, at ``u_cluster_3`` on VDD and ``u_cluster_2`` on VSS,
fed through the pair of M7 stacks that stands beside each strap's middle.
With the clusters at 54.3 mW each, they read 1.95% and 1.90% of the 2.0%
share. The top's own cells in the band draw about a tenth of the tile's power
and sit between bump columns, so they move the peak little. Revision B adds
about 1.5% to the top's cells and nothing to the clusters' current, which
leaves the peak where it is. If the drop grows, for example with more
cluster power, the grid must change in the base layout, since an engineering
change may not touch it. The first change to try is a second pair of M7
stacks beside the middle of each cluster strap, where the current enters,
and then bumps closer to the north clusters' feed points, judged each time
by the sign-off drop check at the tile.

Timing budgets
--------------

At 1.111 ns, 33 ps of setup uncertainty and 5% OCV leave about 1.02 ns for
the longest register-to-register path. The forwarding loop (clock to output,
fanout to ``4 * PROCESSORS`` selects, the select, the LUT4 and setup) and the
stack read (64-to-1 read, crossbar select, LUT4) are each estimated at 0.6 to
0.7 ns before wire, which leaves room for about 200 um of cluster wire.

The cluster's port budgets follow from the top's paths. Every cluster input
is registered at the cluster's edge and driven from a top register, and every
output comes from a register.

.. list-table:: Cluster port budgets (outside delay, of 1.111 ns)
   :header-rows: 1

   * - Ports
     - Max
     - Reason
   * - Inputs
     - 0.60 ns
     - Top register clock to output and up to 450 um of buffered wire across
       the tile
   * - ``result_out``
     - 0.70 ns
     - Wire to the band and the top's 96-to-1 select before the network
       register
   * - Other outputs
     - 0.60 ns
     - Wire to the top's access engine register

Minimum outside delays are 0 at both levels. The tile's port budgets are the
specification's: 445 ps on the links, 555 ps on ``step_sync`` and
``axi_phase``, and 1,000 ps of the 2,222 ps ``axi_clk`` period on AXI4-Lite.

Each SRAM input needs 50 ps of hold (55 ps with the 10% derate on the SRAM's
typical-only view) at every corner, on over 1,100 inputs per cluster. The
constraints derate the SRAM's setup and hold checks (``-cell_check``) as well
as its delays. The layouts of releases 1.0 to 1.2 were made before the check
derate was set, so their synthesis, stages and views read the constraints
without those two lines (``flow/constraints.mk``) and rebuild as released.
Written from the constraints whole, the grade's cluster views at SS and FF
and revision C's tile view at SS come out the same byte for byte, since no arc
at either level's ports ends at an SRAM pin. Sign-off, the own timing checks, revision D's change and the hand-off read the
constraints whole, and ``make sram-slack`` reports the worst slack into the
SRAM inputs of every layout with the derate.

ECO readiness
-------------

Two functional changes are planned into the base layout and ship as a second
revision.

Mid-cycle stop
   A breakpoint register at the top holds a step number. The compare is made
   on the step issued by the sequencer, and the match travels with its step
   through the pipeline. When the matching step executes, the tile stops
   after it: the sequencer stops issuing, the steps already fetched behind it
   are cancelled in the clusters and the top before they execute, and the
   stopped step is the matching step. No SRAM is frozen with data in flight.
   Result flops, the step counter and the step-path registers hold, and stack
   writes are suppressed, because those registers already load only on
   executed steps. The tile resumes on the next ``step_sync`` with ``run``
   set, at the step after the stopped one, so no step is lost or repeated and
   the breakpoint does not fire again until the program comes round to it.
   Linked tiles stop on one common breakpoint step and resume on the same
   ``step_sync``. A window access during a stop completes with SLVERR. The
   cancel reaches each cluster on a spare input pin.

Sticky stop flag
   A flag set by the stop, with the stopped step number, readable and
   clearable through AXI4-Lite.

The new flops join existing clock leaves and scan chains. Room is left next
to the sequencer, the AXI registers and each cluster's valid and enable logic.
At most 2% of each level's cells may be added or moved. `Revision B`_ gives the
changes as built.

Starting linked tiles
---------------------

``step_sync`` is common to all tiles and ``run`` is a register in each. When
software sets ``run`` in several linked tiles, the chip must withhold
``step_sync`` until every tile's write has landed, or one tile starts an
emulated cycle before the others. In revision A, clearing ``run`` stops each
tile at the end of the emulated cycle in progress, so tiles always stop on the
same boundary. Revision B changes this, see `Linked tiles in revision B`_.

Revision B
----------

Revision B is revision A with two engineering changes, made by hand on the
routed databases: ECO 1, the mid-cycle stop with a breakpoint, and ECO 2, the
sticky stop flag. Their behaviour is specified in the interface document.

The RTL of revision A in ``rtl/`` stays frozen. Each change is a patch to it,
``eco/eco1/rtl.patch`` and ``eco/eco2/rtl.patch`` (which applies on top of
the first), and ``make rev-b-sources`` applies them to copies in
``build/rev_b1`` (ECO 1 alone) and ``build/rev_b`` (both). The ECO 1 copy is a
check point and not a product. In it, offset ``0x18`` still gives DECERR.

Because the gates are added by hand, the RTL change keeps to a fixed shape.
Every register of revision A keeps its name and its clock, and no clock gate
is added. Each new register with an enable holds through a multiplexer on the
ungated core clock, taken from an existing leaf of the clock tree next to it.
The new flops are stitched into their level's existing scan chains.

.. list-table:: Registers added in revision B
   :header-rows: 1

   * - Register
     - Module
     - Flops
     - Change
     - Purpose
   * - ``stop_marks[4:1]``
     - ``sequencer``
     - 4
     - ECO 1
     - The stop mark, carried with its step from issue to execute.
       ``stop_marks[4]`` is the stop, and also the cancel sent to the clusters.
   * - ``stop_step``
     - ``sequencer``
     - 8
     - ECO 1
     - The marked step, loaded with the mark. The step register reloads it at
       the stop edge, and ``STOP.STEP`` reads it.
   * - ``stopped``
     - ``sequencer``
     - 1
     - ECO 1
     - Set at the stop edge, cleared at the resume edge.
   * - ``breakpoint``, ``breakpoint_enable``
     - ``control_registers``
     - 9
     - ECO 1
     - ``BREAKPOINT``.
   * - ``step_zero[4:3]``
     - ``schedule_fetch``
     - 2
     - ECO 1
     - ``fetch_address == 0``, carried to stage 4 beside ``stage_valid``,
       which gives the strobe for the cycle count at the execute of step 0.
   * - ``stop_flag``
     - ``control_registers``
     - 1
     - ECO 2
     - ``STOP.flag``.
   * - ``cancel``
     - ``cluster``
     - 1
     - ECO 1
     - ``spare_in[0]`` registered at the cluster's edge.

The gates that change are these:

* In the sequencer, the mark compares the issued step with the breakpoint
  and with ``run``. ``issue_valid`` takes the stop and the resume into its
  next state, ``issue_step`` takes ``stop_step`` and the resume into its input
  multiplexer, and the enable of the existing step clock gate widens to the
  stop and the resume.
* In the control registers, the stop clears ``run`` unless a ``CONTROL``
  write lands at the same edge. The enable of the existing ``cycles`` clock
  gate becomes the step-0 execute strobe, and the read multiplexer gains
  ``BREAKPOINT``, ``STATUS[2]``, ID version 2 and, with ECO 2, ``STOP``.
* In the schedule fetch, the stop clears ``stage_valid[4:1]``.
* At the top level, ``stop_marks[4]`` drives ``spare_in[0]`` of all four
  clusters, and the access engine's busy input becomes ``busy | stopped``, so
  that a window access during a stop is refused as while busy.
* In the cluster, ``reset | cancel`` clears ``input_valid``, ``read_valid``,
  ``decode_valid`` and ``execute_valid``, and ``execute_step = execute_valid
  & ~cancel`` replaces ``execute_valid`` in ``execute_load`` (the result and
  output clock gates) and in the enables of the 64 stack row gates. Nothing
  else in the cluster changes, and ``spare_in[3:1]`` and ``spare_out`` stay
  unused.

The cancel leaves the top from a flop and enters the cluster at a flop, like
``fetch_valid``, so it is timed within the cluster's 0.60 ns input budget. It
is launched from ``stop_marks[4]``, one edge ahead of the stop edge, so that
the cluster registers it at the stop edge and masks the execute of the next
step. In the synthesized cluster the path from ``spare_in[0]`` to ``cancel``
has 449 ps of setup slack against that budget. The abstract view of revision
A's cluster has no timing arc on ``spare_in``, so the top's half of the path
can be timed only with the cluster's views after the change.

At most 2% of each level's cells may be added or moved. Synthesis of each
revision with the flow's script gives these counts, before scan. The top's
count leaves out the clusters.

.. list-table:: Cells by revision (synthesis)
   :header-rows: 1

   * - Level
     - Revision A
     - ECO 1
     - Revision B
     - Added
     - Limit
   * - Top (cells)
     - 9,858
     - 9,956
     - 9,960
     - 102 (1.0%)
     - 197
   * - Top (flops)
     - 1,182
     - 1,206
     - 1,207
     - 25
     -
   * - Cluster (cells)
     - 20,025
     - 20,056
     - 20,056
     - 31 (0.2%)
     - 400
   * - Cluster (flops)
     - 3,380
     - 3,381
     - 3,381
     - 1
     -

Both levels keep their 10 and 90 clock gates.

Linked tiles in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write lands in each tile at its own edge, up to four core cycles apart, so
two rules keep linked tiles in lock step through a stop:

* Linked tiles stop on one common breakpoint. Write the same ``BREAKPOINT``
  to every linked tile only while they are idle, or stopped with
  ``step_sync`` withheld. A breakpoint written while the tiles run could land
  before its step in one tile and after it in another, which then stops in
  the next emulated cycle.
* A stop by clearing ``run`` is for one tile, or for tiles whose links are
  idle. Cleared in several running tiles, ``run`` lands on different steps,
  and the tiles stop at different steps.

Since every stop clears ``run``, the tiles stay stopped until software has set
``run`` in each of them. Resume them as you start them, by withholding
``step_sync`` until every write has landed, so that they all resume on the
same edge at the same step.

Speed grade: 1.0 GHz
--------------------

The grade runs both revisions at 1.000 ns at SS, as a drop-in for the same chip
floorplan. It is built again from revision A's synthesized netlists (the RTL,
model and bench are those of release 1.0) and closed by layout alone: the
repairs at the new period choose threshold voltages and sizes, the grade's
settings (``flow/cluster/settings_1g.tcl``, ``flow/tile/settings_1g.tcl``) add
what is listed below, and revision B is made by the same two changes on the
grade's routed databases. ``make GRADE=1g`` builds it into folders of its own
(``build/cluster_1g``, ``build/tile_1g``, ``build/cluster_b_1g``,
``build/tile_b_1g``), with the constraints ``constraints/*_1g.*.sdc``; without
``GRADE`` the same commands build release 1.0's 900 MHz grade, unchanged.

Outlines, macro places and orientations, signal, clock and supply pins (the
tile's M8 and M9 straps and bumps included), cluster places and chain order
are revision A's, so the cluster's and the tile's LEF abstracts and pin order
files are equal to A's; ``make GRADE=1g grade-drop-in`` compares them.

.. list-table:: Budgets of the grade (the specification's)
   :header-rows: 1

   * - Item
     - 900 MHz
     - 1.0 GHz
   * - ``clk``, ``axi_clk``, scan shift
     - 1.111, 2.222, 10 ns
     - 1.000, 2.000, 10 ns
   * - Links in and out
     - 445 ps
     - 400 ps
   * - ``step_sync``, ``axi_phase``, ``scan_in`` (functional)
     - 555 ps
     - 500 ps
   * - AXI4-Lite in and out
     - 1,000 ps of 2,222
     - 900 ps of 2,000
   * - Static drop, cluster and tile
     - 1.0% and 2.0%, SRAM at 4.0 mW
     - 0.6% and 2.4%, SRAM at 4.44 mW
   * - Insertion from the corner pin, ``clk`` and ``axi_clk``; skew
     - 595 and 714 ps; 100 ps
     - the same
   * - SLVT share at each level
     - at most 35%
     - the same
   * - Throughput
     - 64 LUT4 evaluations per cycle
     - the same
   * - Revision B's changes
     - 2% of each level's cells added or moved, per change and together; new
       flops on existing clock leaves and chains; macros, grid and pins fixed
     - the same, counted on the grade's base (cluster 27,635 cells, top
       17,837)

Cluster port budgets at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are derived again from revision A's routed layouts at SS. For each
class of port, flat timing across both levels gives the top's share of the
worst path, measured against the cluster registers' mean clock arrival as the
budgets are (``make port-budgets``, ``scripts/port_budgets.tcl``), and the
cluster's own timing gives the share inside (``make path-classes-cluster``:
the period less the uncertainty, the budget and the slack). At 1.0 ns the two
must fit in 967 ps (the period less 33 ps of uncertainty).

.. list-table:: Cluster port budgets of the grade (outside delay, of 1.000 ns)
   :header-rows: 1

   * - Ports
     - Outside in A
     - Inside in A
     - Budget
     - Reason
   * - Inputs but the load requests
     - up to 595 ps (``fetch_step`` and the load data at the north clusters)
     - up to 309 ps
     - 0.62 ns
     - The wire across the tile does not shrink with the period; the cluster
       keeps 347 ps for its edge registers
   * - ``load_read``, ``load_write``
     - up to 389 ps
     - 424 ps (through the read-modify-write select)
     - 0.45 ns
     - Shortest outside, longest inside
   * - ``result_out``
     - up to 733 ps
     - 310 ps
     - 0.64 ns
     - Together 76 ps over the 967 ps: the top's 96-to-1 select takes most of
       the cut, since the cluster's part is a register and its output wire
   * - Other outputs
     - up to 628 ps
     - 299 ps
     - 0.66 ns
     - Wire to the top's access engine

The shift mode keeps its 4 ns budgets. ``signoff/cluster_1ghz.toml`` holds the
same figures as the sign-off command's limits.

What the grade's layout adds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SRAM input hold. Each SRAM meets its 55 ps input hold at FF by its clock's lead
over the registers that launch its inputs, with a few picoseconds to spare. A
faster launching tree, faster launching flops or faster cells between them
turn into hold buffers. The grade's cluster keeps the cells that feed only SRAM
inputs as synthesis gave them, and once the tree is built, every clock leaf of
launching registers whose earliest arrival at FF comes before revision A's
mean (128.7 ps) takes a buffer ahead of those registers, unless the leaf
already arrives late at SS. The launching registers are not SLVT.

Revision B's margin in the base. Revision B's changes lengthen the paths into
the access engine's read data and response, into ``run`` and into the fetch
stages, and may not touch a base cell. The grade's tile repairs these groups
with the margin that the changes cost at 900 MHz (161, 86, 171 and 156 ps),
given as added setup uncertainty on their registers' clocks during the repairs
behind the tree. The change's own cells are synthesized at 1.0 ns
(``constraints/eco_patch_1g.sdc``) and sized for setup in the change stage.

Spare cells
~~~~~~~~~~~

The grade is the layout of the next stepping, so its base carries spare cells
for changes made in metal alone. An island holds 14 RVT cells: two SDFHx1
scan flops, two INVx2, a BUFx6f, NAND2x1, AND2x2, AOI22x1, NOR2x1, OR2x2,
XOR2x1, OAI22x1, a TIEHIx1 and a TIELOx1. The flops' data inputs and the
inputs of the inverters, buffer, NAND, AND and AOI are tied to the island's
tie-low cell, those of the NOR, OR, XOR and OAI to its tie-high cell, and
every output but the flops' is open. The islands are created and fixed before
global placement, each cell on the free site nearest its island's centre, and
are held from every repair, sweep and resizing.

.. list-table:: Spare islands of the grade
   :header-rows: 1

   * - Level
     - Islands
     - Cells
   * - Cluster
     - 12 over the processor block, on a grid of 6 x 2; 8 in the pin channels,
       two in each, without flops
     - 264, 0.9% of the cluster's cells
   * - Top
     - 9 on a grid of 5 x 2 over the band; 5 packed around the sequencer's and
       the control registers' flops; 2 in the column; 1 by the clock hub in the
       vertical channel; 2 in the rows by the north clusters' ports
     - 266, 1.4% of the top's cells

Every placed cell of the cluster lies within 25 um of an island and every one
of the top within 55 um. The spare flops are scan chain links like any scan
flop, so the grade's chains are longer than the 900 MHz tile's (the
integration notes give their lengths). They are clocked by the ungated core
clock root, never behind a clock gate, so that a change can make a register
with its own enable or reset of one. At the top they are sinks of the root
when the tree is built. In the cluster, where the tree's insertion is the
margin that binds, the tree is built without them: taken as sinks they made
every register later and the insertion read 256 ps against 250. Each island's
pair then takes a clock buffer of its own on a tree net of the root within
40 um, chosen and delayed so that the pair arrives with the register mean (199
to 210 ps at SS on the placement estimate, against a latest register of 241
ps after routing). The spare inventory (``make GRADE=1g spare-inventory``)
reports all of this on the routed layouts.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change in metal alone connects spare cells' pins to existing nets and to
each other. No cell is added, removed, moved or resized, fill and taps
included, and no sweep, repair or fill step runs, so a base cell that the
rewiring leaves without a load stays in place. ``flow/common/spare_change.tcl``
takes a change as a list of gates of the spare kinds, with the existing nets
that they read and the base pins that move onto their outputs. Each gate takes
the free spare of its kind nearest to the pins it drives, or else to the cells
it joins; only the nets whose pins change are routed again.

The nets that a change reads often lie inside synthesized logic, whose names
follow the build. ``scripts/net_functions.py`` simulates the routed netlist on
random register states, bit-parallel, and finds the nets equal to given
functions of the registers, or to their complement: for revision C the
sequencer's compare and increment, the register decodes and revision B's
next state of the breakpoint. The equivalence checker then proves the changed
netlist against the patched RTL, with the unused spares left out of its copy.

Revision C reads revision B's write decode one gate earlier than revision B
does, from the register decode and the request's write and strobe, because
its own gates are weak and stand some distance from the registers. Its worst
path, from the AXI request through the decode into ``breakpoint``, has the
smallest setup slack of the grade's top.

Drop, threshold voltage and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is revision A's at every layer: the sign-off drop checks of the grade
read 0.43% in the cluster (of 0.6%) and 2.17% on VDD and 2.11% on VSS at the
tile (of 2.4%), with each cluster counted at its own 60.4 mW, so no grid change
was needed below M8 either. The peaks stand where they stood in A, at
``u_cluster_3`` on VDD and ``u_cluster_2`` on VSS.

The repairs at 1.0 ns made 28.5% of the cluster's cells SLVT (A: 4.4%) and
8.3% of the top's (A: 6.0%), under the 35% ceiling at each level. The power
check runs at TT, where the cells' leakage grows by 9% in the cluster and 1%
at the top; the total grows by 11% at both levels, as the clock does. The
figures are the command's own categories, which overlap, so they do not add
up to the total.

.. list-table:: Power of both grades from the sign-off power check at TT on the bench's workload, mW
   :header-rows: 1

   * - Figure
     - ``cluster``
     - ``cluster_1g``
     - ``tile``
     - ``tile_1g``
   * - Total
     - 54.344
     - 60.447
     - 251.689
     - 279.831
   * - Cells, internal
     - 20.237
     - 22.575
     - 12.905
     - 14.335
   * - Cells, switching
     - 1.039
     - 1.186
     - 0.913
     - 1.017
   * - Cells, leakage
     - 1.069
     - 1.166
     - 0.671
     - 0.679
   * - Clock tree
     - 0.758
     - 0.933
     - 0.593
     - 0.686
   * - Macros (SRAMs; at the tile, also the clusters)
     - 52.432
     - 58.107
     - 250.021
     - 277.981

Revision C
----------

Revision C adds single stepping for the debug software. A new bit of
``BREAKPOINT``, ``ADVANCE``, makes the breakpoint follow each stop. While the
tile is stopped with ``ADVANCE`` set, ``STEP`` takes the step that a resume
would issue, so that every resume runs one step and stops again. The tile
interface document specifies the function, and the outcomes of the writes
that meet it, in its section Revision C. ``ID`` reads version 3.

Revision C is made only in the 1.0 GHz grade. It is a metal-only change on the
grade's routed revision B, made with spare cells. Every cell keeps its place,
and only spare cells' connections and the changed nets' wires are new. The 900
MHz grade carries no spare cells, so no metal-only change is possible on it,
and that grade has no revision C.

The change is a third patch, ``eco/eco3/rtl.patch``, which applies on top of
revision B's two. ``make rev-c-sources`` applies all three, with the model's
and the bench's patches beside them, to copies in ``build/rev_c``.

.. list-table:: Register added in revision C
   :header-rows: 1

   * - Register
     - Module
     - Flops
     - Purpose
   * - ``advance``
     - ``control_registers``
     - 1
     - ``BREAKPOINT.ADVANCE``, written by byte 1 and cleared by the core
       reset.

The gates that change are these:

* In the sequencer, ``resume_step`` is the step that a resume issues, 0 when
  ``issue_step >= last_step`` and ``issue_step + 1`` otherwise. It is formed
  from the compare and the incrementer that the sequencer already has.
* In the control registers, ``breakpoint`` loads ``resume_step`` at every edge
  at which ``stopped & advance`` holds and no write of byte 0 lands. A write
  wins over the update. The read multiplexer gains bit 9 of ``BREAKPOINT``,
  and ``ID`` reads version 3.

The bench's ``advance_*`` tests cover the function against the reference
model. They run in the groups of revision C's bench list, beside revision B's
tests, which pass unchanged but for ``stop_review``, where a write of all ones
to ``BREAKPOINT`` now also sets ``ADVANCE``.

Revision D
----------

Revision D defines every access that meets a core reset, however short. In
revisions A to C the slave and the access engine see a core reset only when
the staged ``core_reset`` arrives, three edges after the synchronizer first
samples ``rst_n`` low, so the engine can serve an access presented as the pin
rises before the reset has reached the registers, and answer it with the
state from before the reset. The tile interface document gives the outcome of
an access at every acceptance edge, and the erratum of the earlier revisions,
in its section Revision D. ``ID`` reads version 4.

Revision D is made only in the 1.0 GHz grade, as a metal-only change on the
grade's routed revision C, from the spare cells that release 1.2 placed. The
base is not rebuilt for it: the islands stand where release 1.2 put them, and
revisions A, B and C of both grades rebuild with netlists, DEF and SPEF equal
by checksum to release 1.2's (``runs/release_1_2.sha256``, compared by ``make
release-checksums``). Its RTL, model and bench changes are a fourth patch in
``eco/eco4``, applied after revision C's by ``make rev-d-sources``.

.. list-table:: Registers added in revision D
   :header-rows: 1

   * - Register
     - Module
     - Flops
     - Purpose
   * - ``reset_late_n``
     - ``core_access``
     - 1
     - Low while the cluster or core stage of the reset is high, loaded one
       edge ahead from ``synchronized_reset | cluster_reset``.
   * - ``blocked_late_n``
     - ``core_access``
     - 1
     - Low while aborted or the cluster or core stage is high, loaded one
       edge ahead, so that the request decode reads them straight from a
       register.
   * - ``answer_void``
     - ``core_access``
     - 1
     - Whether the engine's answer was formed while a reset was on its way.
   * - ``request_seen``
     - ``core_access``
     - 1
     - The request as it stood at the previous edge.

The gates that change are these:

* A reset is on its way while ``synchronized_reset | ~reset_late_n`` holds
  (after the edges from ``X + 1`` to ``R + 2``). Nothing reads the first synchronizer
  flop, which may go metastable.
* The slave accepts no access while a reset is on its way, where it looked at
  ``core_reset`` alone before. Its ``complete`` term is unchanged, so an
  access in flight ends with SLVERR when the slave samples ``core_reset``.
* An idle engine is held in reset while a reset is on its way, and its
  request decode reads ``~blocked_late_n | synchronized_reset`` in place of
  ``aborted``: a request accepted at ``X + 1`` is neither served nor failed
  until the reset has passed. The engine's own reset does not set
  ``aborted`` while it holds such a request, so a request accepted at ``R``
  is served when the reset ends, and the hold keeps an ``aborted`` already
  set while its request is present.
* ``aborted`` is also set at the edge after ``synchronized_reset`` rises
  (``synchronized_reset & ~cluster_reset``) where ``request_seen`` is high,
  that is for every request present at ``X``. An access that is held or
  served when a later pulse begins therefore completes with SLVERR and
  changes nothing, however close the pulses are.
* ``answer_void`` takes the reset-on-its-way state at every edge at which the
  engine is not answering, and holds it while it answers. The slave takes an
  answer formed with a reset on its way as SLVERR with read data 0.
* ``ID`` reads version 4: bits 16 and 17 return to the nets that revision B
  reads, and bit 18 is set on an ``ID`` read.

The registers hold the values that their spare flops store, so that the
equivalence checker pairs them by name in the proof's copy of the netlist. The
spare flops are clocked by the ungated core clock root and stay links of their
scan chains, so scan shift is as before. The change, the spares that it uses
and the paths it touches are recorded in ``runs/revision_d.rst``.
