Tile interface
==============

The tile is the compute unit of a 64-tile emulation processor. It runs a
compiled program one step per core clock cycle. Each of its four clusters holds
``PROCESSORS`` Boolean processors (16 by default), and each processor evaluates
one LUT4 in every step, so the tile performs ``4 * PROCESSORS`` LUT4 evaluations
per cycle while it runs. An emulated design cycle is a sequence of at most 256
steps.

This document gives everything that is visible at the tile's ports and in its
registers. It is written so that a testbench can be built from it alone. All
times are in rising edges of ``clk`` unless stated otherwise.

It covers four revisions. Revision A is the base tile. Revision B adds a
breakpoint that stops the tile in the middle of an emulated cycle, and a sticky
flag that records the stop. It is described in `Revision B`_, and wherever the
rest of this document differs in revision B, the text says so. Revision C adds
single stepping to revision B and is made only in the 1.0 GHz speed grade. It
is described in `Revision C`_. What this document says of revision B holds for
revision C as well, except where that section says otherwise. Revision D
defines every access that meets a short core reset and is made on revision C
in the same grade. It is described in `Revision D`_, which also gives the
erratum of revisions A, B and C.

Ports
-----

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns (1.000 ns in the 1.0 GHz grade).
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low.
   * - ``axi_phase``
     - in
     - 1
     - ``clk``
     - Phase of the chip's AXI clock, see `Clocks`_.
   * - ``step_sync``
     - in
     - 1
     - ``clk``
     - Start of an emulated cycle, see `Sequencer`_.
   * - ``link_in``
     - in
     - 32
     - ``clk``
     - Inbound link from the west neighbour.
   * - ``link_out``
     - out
     - 32
     - ``clk``
     - Outbound link to the east neighbour, driven from registers.
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - Write address handshake.
   * - ``axi_awaddr``
     - in
     - 20
     - ``axi_clk``
     - Write byte address.
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - Write data handshake.
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - Write data and byte strobes.
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - Write response handshake.
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - Write response.
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - Read address handshake.
   * - ``axi_araddr``
     - in
     - 20
     - ``axi_clk``
     - Read byte address.
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - Read data handshake.
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - Read data and response.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test. Clocks the AXI domain from ``clk``.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``clk``
     - Scan chains. In the RTL ``scan_out`` is tied low; the chains are
       stitched in the layout.

In functional operation ``test_mode`` and ``scan_en`` are 0. AXI4-Lite has no
``*prot`` signals here, and every access is treated alike.

Clocks
------

Core clock
   ``clk`` clocks the sequencer, the network, the clusters and the control
   registers.

AXI clock
   ``axi_clk`` is ``clk`` divided by two inside the tile: a clock gate passes
   every second pulse of ``clk``, so ``axi_clk`` rises with every second
   rising edge of ``clk`` and is high for half a core cycle. A divider flop
   toggles on every rising edge of ``clk`` and ``axi_clk`` rises on the edges
   at which the flop becomes 1. While the core reset is active (``rst_n`` low,
   and up to the edge after it is first sampled high, see `Resets`_) the flop
   loads ``axi_phase`` instead of toggling, so ``axi_clk`` rises at an edge
   exactly when ``axi_phase`` was 1 before that edge.

   The chip drives ``axi_phase`` as a signal that toggles on every core edge,
   also during reset, and that is high in the core cycle which ends at a rising
   edge of the AXI master's clock. The tile's ``axi_clk`` then rises on the same
   core edges as the master's clock. Once the core reset has ended,
   ``axi_phase`` is ignored, so a glitch on it can never shorten an AXI cycle.
   If the chip holds ``axi_phase`` low during reset, ``axi_clk`` stays low
   until the core reset ends and free-runs from then on.

   Every path between ``clk`` and ``axi_clk`` is synchronous and timed. In
   ``test_mode`` the AXI domain is clocked directly by ``clk``.

Resets
------

Both resets are asynchronous inputs. Each is synchronized by two flops in its
own clock domain and then acts synchronously, because the kit's scan flops
have no asynchronous reset.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Reset
     - What it resets
     - What it leaves alone
   * - ``rst_n``
     - The sequencer, the control registers (``CONTROL``, ``LAST_STEP``,
       ``CYCLES``, and in revision B ``BREAKPOINT`` and ``STOP``), every
       pipeline valid bit, the step-path registers (result, result copy,
       network, lane and link registers, all to 0), the window engines and the
       AXI clock divider's phase. In revision B it also ends a stop.
     - The AXI4-Lite slave, the value stacks, the SRAM contents.
   * - ``rst_axi_n``
     - The AXI4-Lite slave's handshake and response state.
     - Everything in the core domain. A running program is not disturbed.

A step that executes at the first edge of the core reset still writes its
stack entry; its step-path registers take their reset values.

The core logic of the top and of all four clusters leaves reset on the same
edge. If ``rst_n`` rises so that it is sampled high at edge ``R``, the first
edge at which the core works normally is ``R + 4``. A ``step_sync`` sampled at
``R + 4`` or later can start the tile; one sampled earlier is ignored. Since
``CONTROL.run`` is 0 after reset, software must set it first (see
`AXI4-Lite access while a reset is active`_).

Value stacks and SRAM contents are not reset. A program must write a stack
entry before it reads it, and an entry that was never written reads as
unknown. Pipeline data registers behind a valid bit are not reset either.

Program model
-------------

A program has up to 256 steps, numbered 0 to ``LAST_STEP``. In every step each
processor ``p`` of cluster ``c`` executes the 64-bit instruction of that step:

.. list-table:: Instruction word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - LUT4 truth table ``tt``
   * - 26:16
     - operand select 0
   * - 37:27
     - operand select 1
   * - 48:38
     - operand select 2
   * - 59:49
     - operand select 3
   * - 60
     - stack write enable ``we``
   * - 63:61
     - reserved, loaded and read back, no effect

The result is ``tt[{op3, op2, op1, op0}]``. The result register always takes
the result of an executed step. If ``we`` is set, the result is also written
to entry ``s mod 64`` of the processor's own value stack, where ``s`` is the
step number.

Each processor has a value stack of 64 one-bit entries. A read in step ``s``
returns the value held before the write of step ``s``.

An operand select has a 5-bit source (bits 10:6) and a 6-bit entry (bits 5:0):

.. list-table:: Operand sources
   :header-rows: 1

   * - Source
     - Entry
     - Operand value
   * - ``q < PROCESSORS``
     - any
     - Read port ``k`` of the value stack of processor ``q`` in the same
       cluster, where ``k`` is the operand position (0 to 3).
   * - 31
     - bit 5 = 0
     - The result register of processor ``entry[4:0]`` of the same cluster,
       which holds the result of the previous executed step. 0 if
       ``entry[4:0] >= PROCESSORS``.
   * - 31
     - bit 5 = 1
     - Network lane ``entry[4:0]`` of the cluster. 0 if ``entry[4:0] >= 12``.
   * - any other
     - any
     - 0

Stack read ports
   Each stack has four read ports, one per operand position. Operand ``k`` of
   every processor reaches a stack only through that stack's port ``k``. In a
   step, port ``k`` of stack ``q`` reads the entry whose address is the
   bitwise OR of the entries of all operands ``k`` (of all processors in the
   cluster) whose source is ``q``. Every such operand receives that one value.
   When only one operand names the port, it reads the entry it names. The
   program compiler must not let two operands on one position name different
   entries of one stack; if they do, both read the ORed entry.

The "previous executed step" is the last step that executed before this one,
including across the wrap from ``LAST_STEP`` to step 0 and across idle cycles.
After reset it is 0.

Network
-------

The network connects the clusters with each other and with the links. It has
80 outputs: 12 lanes for each of the four clusters (48) and the 32 bits of
``link_out``. Each output has its own 8-bit select per step, read from the
schedule SRAMs. A select code names one of 96 sources:

.. list-table:: Network select codes
   :header-rows: 1

   * - Code
     - Source
   * - ``0ccppppp`` (0 to 127)
     - Result copy of processor ``ppppp`` of cluster ``cc``; 0 if
       ``ppppp >= PROCESSORS``.
   * - 128 to 159
     - Inbound link register bit ``code - 128``.
   * - 160 to 255
     - 0

Step-path registers
-------------------

Every register on a step's path loads only at the edge on which a step
executes, and holds otherwise. At the execute edge of step ``t`` (see
`Timing`_), all of these load together from values held before that edge:

.. list-table:: Step-path registers
   :header-rows: 1

   * - Register
     - Loads at the execute edge of step ``t``
     - Reset
   * - result ``R[c][p]``
     - the LUT4 result of step ``t``
     - 0
   * - result copy (``result_out`` of the cluster)
     - the same as ``R[c][p]``
     - 0
   * - stack entry ``t mod 64``
     - the result, if ``we``
     - not reset
   * - network register ``N[c][l]``
     - the source named by lane select ``l`` of cluster ``c`` in schedule row
       ``t``
     - 0
   * - lane register ``L[c][l]``
     - ``N[c][l]``
     - 0
   * - ``link_out[i]``
     - the source named by outbound select ``i`` in schedule row ``t``
     - 0
   * - inbound link register ``I[i]``
     - the ``link_in[i]`` port
     - 0

Sources in the network selects are the result copies and the inbound link
register as held before the edge. A result of step ``s`` is therefore read by
the network in schedule row ``s + 1``, sits in the lane register after step
``s + 2`` and is an operand of step ``s + 3`` in the other cluster. On the
links, ``link_out`` changes only after execute edges. The tile samples
``link_in`` only at execute edges, so a neighbour tile running in lock step
passes a value from its step ``t`` to this tile's step ``t + 1`` register.
Idle cycles change nothing, so an emulated cycle gives the same results
whether or not there are idle cycles between it and the previous one.

Sequencer
---------

The sequencer issues one step per cycle while the tile runs. At every rising
edge of ``clk`` it decides, from values before the edge, what it issues:

1. If the core is in reset: nothing.
2. Else if ``step_sync`` is 1, ``CONTROL.run`` is 1, and the sequencer is idle
   or is issuing its last step in the current cycle: step 0.
3. Else if it is issuing step ``s`` and ``s < LAST_STEP``: step ``s + 1``.
4. Else nothing (idle).

The step issued at edge ``k`` executes at edge ``k + 5``. An emulated cycle
started by ``step_sync`` sampled at edge ``k`` therefore executes step ``t`` at
edge ``k + 5 + t``. With ``step_sync`` given on the edge where ``LAST_STEP``
is issued, emulated cycles follow each other with no idle cycle.

``step_sync`` while the sequencer issues any step but the last is ignored. The
chip raises ``step_sync`` once per emulated cycle, on the same edge in every
tile, so all tiles start every emulated cycle together. In revision A,
clearing ``run`` never cuts an emulated cycle short. The cycle in progress
runs to ``LAST_STEP``, and the next ``step_sync`` starts nothing. In revision
B, clearing ``run`` while steps are issued stops the tile in the middle of the
cycle, and the sequencer has two more rules (see `Revision B`_).
``LAST_STEP`` is compared with the issued step on every cycle; a write during
an emulated cycle applies to the steps not yet issued, and a value below the
current step ends the cycle after the current step.

Timing
------

.. list-table:: Step pipeline (step issued at edge ``k``)
   :header-rows: 1

   * - Edge
     - Register loaded at the edge
     - Cycle that follows
   * - ``k``
     - Sequencer register (top)
     - F1: the step number travels to the clusters.
   * - ``k + 1``
     - Cluster input register
     - F2: the step number addresses the instruction SRAMs.
   * - ``k + 2``
     - SRAM address latch
     - F3: the SRAMs drive the row.
   * - ``k + 3``
     - Instruction register
     - D: operand selects are decoded and stack port addresses formed.
   * - ``k + 4``
     - Decoded selects and port addresses
     - E: stack read, crossbar, LUT4.
   * - ``k + 5``
     - Step-path registers (execute edge)
     -

The top's schedule SRAMs latch their address one edge later than the
clusters' SRAMs (at ``k + 3``), so that the selects of step ``t`` are registered at edge ``k + 4`` and
the network and link registers load at the execute edge.

AXI4-Lite slave
---------------

The slave runs on ``axi_clk``. It serves one access at a time. It accepts a
write when ``axi_awvalid`` and ``axi_wvalid`` are both high, raising
``axi_awready`` and ``axi_wready`` together for one cycle. It accepts a read
with ``axi_arready``. When a complete write and a read are both waiting in the
same cycle, the write is served first, so the read returns the written value.
A response is held until the master takes it, and no new access is accepted
until then.

Byte strobes are honoured for every writable register and for both SRAM
windows. A write with no strobe set to a writable register or a window
changes nothing, touches no SRAM and returns OKAY, even while the tile is
busy. A write to a read-only register gives SLVERR and an unmapped address
DECERR, whatever the strobes.

.. list-table:: Responses
   :header-rows: 1

   * - Code
     - Name
     - When
   * - 0
     - OKAY
     - The access completed.
   * - 2
     - SLVERR
     - A write to a read-only register; a window access while the tile is not
       idle (in revision B also while it is stopped), or one that met a fetch;
       an access that met a core reset. The access changes nothing.
   * - 3
     - DECERR
     - An address that is not in the map below. The access changes nothing,
       and a read returns 0.

Read data is 0 with every error response.

Address map
-----------

.. list-table:: Address map (byte addresses, 20 bits)
   :header-rows: 1

   * - Address
     - Contents
   * - ``0x00000`` to ``0x000FF``
     - Registers
   * - ``0x10000 + m * 0x1000 + r * 16 + w * 4``
     - Schedule SRAM ``m`` (0 to 4), row ``r``, 32-bit word ``w`` (0 to 3)
   * - ``0x40000 + c * 0x10000 + j * 0x1000 + r * 16 + w * 4``
     - Instruction SRAM ``j`` (0 to ``ceil(PROCESSORS / 2) - 1``) of cluster
       ``c``, row ``r``, word ``w``

Word ``w`` of a row holds bits ``32w + 31`` to ``32w``. Byte address bits 1:0
are ignored. Addresses between the registers and past the last SRAM of each
kind give DECERR.

Row ``r`` of instruction SRAM ``j`` holds step ``r`` of processor ``2j`` in
bits 63:0 (words 0 and 1) and of processor ``2j + 1`` in bits 127:64 (words 2
and 3). With an odd ``PROCESSORS`` the upper half of the last SRAM is loaded
and read back but not used.

Row ``r`` of schedule SRAM ``m`` holds the selects of step ``r``:

.. list-table:: Schedule rows
   :header-rows: 1

   * - SRAM
     - Bits
     - Selects
   * - ``m`` = 0 to 3
     - ``8l + 7`` to ``8l``, ``l`` = 0 to 11
     - lane ``l`` of cluster ``m``
   * - ``m`` = 0 to 3
     - ``96 + 8i + 7`` to ``96 + 8i``, ``i`` = 0 to 3
     - outbound bit ``4m + i``
   * - 4
     - ``8i + 7`` to ``8i``, ``i`` = 0 to 15
     - outbound bit ``16 + i``

Registers
---------

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - see fields
     - [7:0] ``PROCESSORS``; [15:8] clusters (4); [23:16] version (1 in
       revision A, 2 in revision B, 3 in revision C, 4 in revision D); [31:24] 0
   * - ``0x04``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``run``, in revision B also cleared by a stop; other bits read 0
   * - ``0x08``
     - ``LAST_STEP``
     - RW
     - 255
     - [7:0] last step of an emulated cycle; other bits read 0
   * - ``0x0C``
     - ``STATUS``
     - RO
     - 0
     - [0] ``issuing``, the sequencer issues a step this cycle; [1] ``busy``,
       a step is issued or in flight, or in revision B the tile is stopped;
       [2] ``stopped`` (revision B), the tile
       is stopped in the middle of an emulated cycle; other bits 0
   * - ``0x10``
     - ``CYCLES``
     - RO
     - 0
     - Revision A: emulated cycles started since reset. Revision B: emulated
       cycles whose step 0 has executed since reset. Modulo 2^32 in both.
   * - ``0x14``
     - ``BREAKPOINT`` (revision B)
     - RW
     - 0
     - [7:0] ``STEP``, written by byte 0, and in revision C also updated
       during a stop (see `Revision C`_); [8] ``ENABLE``, written by byte 1;
       [9] ``ADVANCE`` (revision C), written by byte 1; other bits read 0
   * - ``0x18``
     - ``STOP`` (revision B)
     - RW1C, RO
     - 0
     - [0] ``flag``, set by every stop and cleared by a write of 1 with byte
       strobe 0; [15:8] ``STEP``, read-only, the step of the most recent stop;
       other bits read 0

Every other offset in the register range gives DECERR, and in revision A so do
``0x14`` and ``0x18``. Control registers are core-domain flops that only
``rst_n`` resets. A write to ``CONTROL``, ``LAST_STEP``, ``BREAKPOINT`` or
``STOP`` takes effect in the core within four core cycles of ``axi_awready``.
Reads of ``STATUS``, ``CYCLES`` and ``STOP``, and in revision C of
``BREAKPOINT``, return a value sampled while the access is served. Every write
to ``STOP`` returns OKAY, and only a 1 in bit 0 with byte strobe 0 set has an
effect.

SRAM windows
------------

The instruction and schedule SRAMs are single-port, and the fetch owns every
SRAM's port whenever a step is in its pipeline. The windows are therefore
served only while the tile is idle: no step issued and none in flight
(``STATUS.busy`` = 0) and, in revision B, not stopped (``STATUS.stopped`` =
0).

A window write changes one 32-bit word of a 128-bit row: the row is read,
the bytes enabled by ``axi_wstrb`` are replaced, and the row is written back,
because the SRAM has no write mask. A window read returns one word.

.. list-table:: Window access outcome
   :header-rows: 1

   * - Case
     - Outcome
   * - Tile idle, and no step is issued until the access completes
     - OKAY; the write lands, or the read returns the word.
   * - ``STATUS.busy`` = 1 when the access is served
     - SLVERR, nothing changes, no SRAM is touched.
   * - ``STATUS.stopped`` = 1 when the access is served (revision B)
     - SLVERR, nothing changes, no SRAM is touched.
   * - A step is issued while the access is in progress (``step_sync`` with
       ``run`` set)
     - The fetch takes the SRAM port. If the access still needed the port,
       it completes with SLVERR and nothing changes; a write is either
       complete or not done at all. If the access had already finished with
       the SRAM, it completes with OKAY.

Each cluster reports a displaced access on its ``load_error`` output. The step
is never delayed by a window access.

AXI4-Lite access while a reset is active
----------------------------------------

No access is accepted while the AXI slave or the core is in reset:
``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low, and
``axi_bvalid`` and ``axi_rvalid`` are low during the AXI reset. An access
accepted before ``rst_n`` falls, whose response is not yet given, completes
with SLVERR. A window write in that access may or may not have landed.
Revision D gives the exact edges, in its section.

After ``rst_axi_n`` alone, the access that was in progress, if any, may or may
not have taken effect, and its response is never given; the master is
expected to be reset with the slave. The slave accepts a new access once the
previous one has finished in the core, at most 16 core cycles after
``rst_axi_n`` rises. ``rst_axi_n`` must be held low for at least three ``axi_clk``
cycles.

An access presented in the first AXI cycle after a reset ends is accepted as
soon as both domains are out of reset, and completes normally.

Revision B
----------

Revision B lets you stop the tile after any step of an emulated cycle, read its
registers and let it carry on, with no step lost or repeated. You choose the
step with ``BREAKPOINT``, or stop the tile within a few steps by clearing
``run``. The tile records each stop in ``STOP``. The registers are listed in
`Registers`_.

With ``BREAKPOINT.ENABLE`` at its reset value of 0, revision B runs every
program as revision A does, as long as software never clears ``run``
while steps are issued. Three differences still show in the registers:
``ID`` reads version 2, ``CYCLES`` counts a cycle five edges later (when its
step 0 executes), and offsets ``0x14`` and ``0x18`` are registers.

Stopping at a breakpoint
~~~~~~~~~~~~~~~~~~~~~~~~

To stop after step ``s``, write ``BREAKPOINT`` with ``STEP`` = ``s`` and
``ENABLE`` = 1. The sequencer compares every step it issues with ``STEP``, and
a match marks that step as the stop step. The mark travels with the step
through the pipeline, and the marked step executes normally. Its execute edge
is the stop edge, at which the tile stops:

* The sequencer issues nothing, and its step register holds ``s``.
* The steps behind ``s`` that are already issued (up to four) are cancelled in
  the top and in every cluster before they execute. No step-path register
  loads for them and no stack is written.
* ``CONTROL.run`` is cleared, so that the chip's next ``step_sync`` cannot
  resume the tile before software has seen the stop.
* ``STATUS.stopped`` and ``STOP.flag`` are set, and ``STOP.STEP`` reads ``s``.

While the tile is stopped, every step-path register holds its value after step
``s``. In particular ``link_out`` holds the value of step ``s``, and the result
registers hold the results that step ``s + 1`` will forward. The SRAMs are not
frozen with data in flight, and the cancelled steps are fetched again on
resume. During a stop ``STATUS.issuing`` reads 0 and ``STATUS.busy`` reads 1,
because the windows are closed.

A step is marked only while no other stop is in flight, that is while none of
the steps issued in the four edges before it is marked. The compare uses
``BREAKPOINT`` as it is at the step's issue, so a write takes effect from the
next issued step. The compare does not read ``LAST_STEP``, so a ``STEP``
above ``LAST_STEP`` never matches only because no such step is issued.

Stopping by clearing run
~~~~~~~~~~~~~~~~~~~~~~~~

In revision B, clearing ``run`` while steps are issued stops the tile in the
same way. The step marked is the step that the sequencer issues at the edge at
which the write lands in the core, and the tile stops after it executes, five
edges later. A write that lands while the sequencer is idle, or after it has
issued the last step of the cycle, marks nothing. That cycle ends as in
revision A and ``STATUS.stopped`` stays 0.

Because a write lands within four core cycles of ``axi_awready``, you cannot
choose the step at which a run-clear stop falls. Use the breakpoint when the
step matters. ``STOP.STEP`` tells you where the tile stopped.

Resuming
~~~~~~~~

To resume, set ``CONTROL.run``. The tile resumes at the next ``step_sync``
sampled with ``run`` = 1, and ``STATUS.stopped`` clears at that edge:

* If the stopped step ``s`` is below ``LAST_STEP``, the sequencer issues
  ``s + 1``. The emulated cycle continues and ``CYCLES`` does not count.
* Otherwise the sequencer starts a new emulated cycle at step 0, which
  ``CYCLES`` counts when step 0 executes.

The compare with ``LAST_STEP`` uses its value at the resume edge. A
``step_sync`` sampled while ``run`` = 0 leaves the tile stopped. The earliest
resume is a ``step_sync`` sampled at the edge after the stop edge. A
``step_sync`` at the stop edge itself starts nothing, because the stop takes
priority.

The breakpoint does not fire on resume, because the resumed step is ``s + 1``.
It fires again when step ``STEP`` is issued again, normally in the next
emulated cycle. To advance one step at a time, write ``STEP`` = ``s + 1`` (or
0 after the last step) before each resume. In revision C, ``ADVANCE`` updates
``STEP`` in this way without a write (see `Single stepping`_).

In revision B the sequencer decides at every edge in this order:

1. If the core is in reset: nothing.
2. Else if a marked step executes at this edge: nothing, and the step
   register takes the marked step.
3. Else if the tile is stopped, ``step_sync`` is 1 and ``run`` is 1: step
   ``s + 1``, or step 0 if ``s >= LAST_STEP``.
4. Else if the tile is not stopped, ``step_sync`` is 1, ``run`` is 1, and the
   sequencer is idle or is issuing its last step in the current cycle: step 0.
5. Else if it is issuing step ``s`` and ``s < LAST_STEP``: step ``s + 1``.
6. Else nothing (idle, or stopped).

Timing of a stop
~~~~~~~~~~~~~~~~

The table follows a marked step ``s`` issued at edge ``k``, with the sequencer
issuing steps behind it. Stage names are those of `Timing`_.

.. list-table:: Stop pipeline (marked step issued at edge ``k``)
   :header-rows: 1

   * - Edge
     - Top
     - Clusters
   * - ``k``
     - The sequencer register takes ``s``. In the cycle that follows, ``s``
       is compared with ``BREAKPOINT`` and ``run`` and marked.
     -
   * - ``k + 1``
     - The first mark register takes the mark and the stop step register
       takes ``s``. ``s + 1`` is issued.
     - Input register takes ``s``.
   * - ``k + 2``
     - Second mark register. ``s + 2`` is issued.
     - ``s`` in F3.
   * - ``k + 3``
     - Third mark register. ``s + 3`` is issued.
     - ``s`` in D.
   * - ``k + 4``
     - Fourth mark register, which drives the cancel to every cluster's
       ``spare_in[0]`` in the cycle that follows. ``s + 4`` is issued.
     - ``s`` in E, ``s + 1`` in D.
   * - ``k + 5``
     - Stop edge. ``s`` executes. Nothing is issued, the step register takes
       ``s``, and the valid bits of ``s + 1`` to ``s + 4`` are cleared.
       ``run`` is cleared, and ``STATUS.stopped`` and ``STOP.flag`` are set.
       In revision C, ``BREAKPOINT.STEP`` is not updated at this edge.
     - ``s`` executes. The cancel register takes 1.
   * - ``k + 6``
     - Earliest resume: a ``step_sync`` sampled here issues ``s + 1``, which
       executes at ``k + 11``. ``run`` is 1 here only if a ``CONTROL`` write
       set it at the stop edge. In revision C with ``ADVANCE`` set,
       ``BREAKPOINT.STEP`` takes the resume step at this edge and at every
       later edge of the stop, and a step resumed here is compared with it.
     - The execute of ``s + 1`` is suppressed, and the valid bits of
       ``s + 2`` to ``s + 4`` are cleared.

``STOP.STEP`` changes at ``k + 1``, four edges before the flag is set, so read
``STOP`` once ``STATUS.stopped`` is 1 when you need the flag and the step to
belong to the same stop.

Windows and resets during a stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window access while ``STATUS.stopped`` = 1 completes with SLVERR and changes
nothing, as while the tile is busy. Register accesses are served as usual. To
load or change the program, let the tile finish its cycle first, or reset the
core.

``rst_n`` alone during a stop resets the whole core side. The tile leaves the
stop and is idle, with ``STATUS.stopped``, ``BREAKPOINT``, ``STOP`` and ``run``
at 0.
``rst_axi_n`` alone during a stop resets the AXI slave as in revision A and
leaves the tile stopped.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table:: Outcomes of requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - The breakpoint matches the step on which the clear of ``run`` lands
     - One stop, after that step.
   * - ``run`` is cleared, or the breakpoint matches, while a stop is in
       flight
     - No second mark. The tile stops once, after the step marked first.
   * - ``STEP`` = 0
     - The tile stops after step 0 and resumes at step 1.
   * - ``STEP`` = ``LAST_STEP``
     - The tile stops after the last step. Resume starts a new emulated cycle
       at step 0, counted once.
   * - ``STEP`` above ``LAST_STEP``
     - Never fires.
   * - Stop on the wrap (``step_sync`` on the last issued step, ``STEP`` =
       ``LAST_STEP``)
     - Steps 0 to 3 of the new cycle, already issued, are cancelled and not
       counted. Resume starts the new cycle at step 0, counted once.
   * - A ``CONTROL`` write lands at the stop edge
     - The write wins. If it sets ``run``, the next ``step_sync`` resumes the
       tile.
   * - A ``CONTROL`` write that sets ``run`` lands while a stop is in flight
     - The stop clears ``run`` at the stop edge. Set ``run`` again to resume.
   * - A write of 1 to ``STOP.flag`` lands in the cycle in which a stop sets it
     - The flag stays set.
   * - ``rst_n`` alone during a stop
     - The stop ends and the core side resets, see above.
   * - ``rst_axi_n`` alone during a stop
     - The tile stays stopped.

Revision C
----------

Revision C lets you run a program one step at a time. With
``BREAKPOINT.ADVANCE`` set, every resume from a stop executes exactly one step
and stops again, and you write ``BREAKPOINT`` only once, not before each
resume. Revision C is made only in the 1.0 GHz grade, as a metal-only change
on that grade's revision B that uses spare cells. The 900 MHz grade carries no
spare cells, so no metal-only change can be made on it, and it has no revision
C.

With ``ADVANCE`` at its reset value of 0, revision C behaves as revision B in
every respect except ``ID``, which reads version 3. ``ADVANCE`` is bit 9 of
``BREAKPOINT``, written by byte 1 together with ``ENABLE`` and cleared by
``rst_n`` (see `Registers`_).

Single stepping
~~~~~~~~~~~~~~~

To run a program one step at a time:

1. While the tile is idle or stopped, write ``BREAKPOINT`` with ``ENABLE`` =
   1, ``ADVANCE`` = 1 and ``STEP`` set to the first step that you want to stop
   after, for example 0.
2. Start the emulated cycle as usual. The tile stops after step ``STEP``.
3. For every further step, write ``CONTROL`` with ``run`` = 1. The next
   ``step_sync`` sampled with ``run`` = 1 resumes the tile, which executes one
   step and stops again. ``STATUS.stopped`` shows the stop and ``STOP.STEP``
   the step.
4. After a stop at ``LAST_STEP``, the next resume starts a new emulated cycle
   at step 0, which ``CYCLES`` counts, and the tile stops after step 0.
5. To leave single stepping, clear ``ENABLE`` and ``ADVANCE`` while stopped
   with a write of byte 1 alone, and then set ``run``. The tile runs on from
   the next step.

The update follows every stop, also one made by clearing ``run``. With
``ENABLE`` = 1 and ``ADVANCE`` = 1, each resume after such a stop executes one
step as well.

The STEP update
~~~~~~~~~~~~~~~

The edges of a stop are those from the edge after the stop edge up to and
including the resume edge. At each of them, while ``ADVANCE`` is 1, ``STEP``
takes the step that a resume at that edge issues: ``s + 1`` for the stopped
step ``s``, or 0 if ``s`` is at or above ``LAST_STEP``. The update reads
``STATUS.stopped``, ``ADVANCE`` and ``LAST_STEP`` as they are before the edge,
so a ``LAST_STEP`` write during a stop moves ``STEP`` from the edge after the
one at which the write lands.

At the resume edge ``STEP`` takes the step that the resume issues, and the
compare of that step uses the new value. Even the earliest resume, a
``step_sync`` sampled at the edge after the stop edge (``k + 6`` in
`Timing of a stop`_), therefore stops again after one step. Once the tile has
resumed, ``STEP`` holds until the next stop.

The update does not depend on ``ENABLE``. With ``ENABLE`` = 0 and
``ADVANCE`` = 1, ``STEP`` still follows every stop, but nothing fires, and a
resume runs the cycle on as in revision B. If you clear ``ADVANCE`` alone while
stopped, ``STEP`` keeps the resume step, so with ``ENABLE`` = 1 the next resume
still stops after one step.

Writes that meet the update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``BREAKPOINT`` byte 0 wins over the update at the edge at which it
lands. From the next edge on, the update acts if the same write left
``ADVANCE`` at 1. To set another ``STEP`` while stopped, clear ``ADVANCE`` in
the same write.

.. list-table:: Outcomes of writes during single stepping
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of ``STEP`` = ``n`` lands during a stop, and ``ADVANCE`` is 1
       after it
     - ``STEP`` is ``n`` for one edge, after which the update gives it the
       resume step again.
   * - A write of ``STEP`` = ``n`` and ``ADVANCE`` = 0 lands during a stop
     - ``STEP`` keeps ``n``. With ``ENABLE`` = 1, the next resume stops after
       step ``n`` when it is issued, not after one step.
   * - A write of byte 1 alone that sets ``ADVANCE`` lands during a stop
     - ``STEP`` takes the resume step from the next edge.
   * - A write of byte 1 alone that clears ``ADVANCE`` lands during a stop
     - The update acts once more at that edge, because it reads ``ADVANCE``
       before the edge. ``STEP`` then keeps that value.
   * - A write of ``STEP`` = ``n`` lands at the resume edge
     - The write wins and the stop ends at the same edge, so ``STEP`` keeps
       ``n`` whatever ``ADVANCE`` is. The resumed step is compared with ``n``.
       Unless ``n`` is that step, the tile runs on and, with ``ENABLE`` = 1,
       stops after step ``n`` when it is issued. Write ``BREAKPOINT`` while
       ``run`` is 0 or ``step_sync`` is withheld to avoid this.
   * - A ``LAST_STEP`` write lands during a stop
     - ``STEP`` follows it from the next edge.
   * - ``rst_n`` alone during single stepping
     - ``ADVANCE``, ``ENABLE`` and ``STEP`` return to 0 with the rest of the
       core side, and the tile is idle.
   * - ``rst_axi_n`` alone during single stepping
     - The core side is not disturbed. A stopped tile stays stopped, and
       ``STEP`` goes on following the stop.

Revision D
----------

Revision D defines every access that meets a core reset, however short the
``rst_n`` pulse. It is made only in the 1.0 GHz grade, as a metal-only change
on that grade's revision C that uses the spare cells placed for it. In every
other respect it is revision C, except ``ID``, which reads version 4.
Revisions A, B and C keep the behaviour given in `Erratum of revisions A, B
and C`_; the 900 MHz grade carries no spare cells and has no revision D.

Reset edges
~~~~~~~~~~~

Let ``X`` be the first edge at which the core's reset synchronizer samples
``rst_n`` low, and ``R`` the first at which it samples it high again, so that
the pulse lasts ``N = R - X`` core cycles (1 or more). The staging of the core
reset sets these edges:

.. list-table:: Core reset staging
   :header-rows: 1

   * - Edges
     - What happens
   * - ``X``
     - The first synchronizer flop samples ``rst_n`` low. Nothing else can
       see the reset yet, since only the second flop reads the first.
   * - ``X + 1`` to ``R + 1``
     - The synchronized reset is high (it falls at ``R + 1``).
   * - ``X + 2`` to ``R + 3``
     - A core reset is on its way: the slave accepts no access at these
       edges, and an idle access engine holds a request without acting on
       it.
   * - ``X + 4`` to ``R + 3``
     - The core registers of the top and of all four clusters, and the
       access engine, are reset.
   * - ``R + 4``
     - The first edge at which the core works normally.

``axi_clk`` rises at every other core edge, so two phases meet a core reset:
in phase 0, ``X`` is an ``axi_clk`` edge (the slave can accept at ``X - 2``,
``X``, ``X + 2`` and so on); in phase 1, ``X + 1`` is one (``X - 1``,
``X + 1``, ``X + 3`` and so on). A pulse of any width can meet either
phase.

Accesses by acceptance edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The acceptance edge of an access is the ``axi_clk`` edge at which the slave
takes the address (``axi_awready`` and ``axi_wready``, or ``axi_arready``,
are high in the cycle after it). An access presented while a reset is on its
way waits, with its valid signals high, for the first acceptance edge that
the table allows.

.. list-table:: Access outcomes in revision D
   :header-rows: 1

   * - Acceptance edge
     - Outcome
   * - At or before ``X``, answered by the access engine at or before
       ``X + 1``
     - OKAY, and the state from before the reset: a read returns it, a write
       lands before the reset and is then undone by it (where the reset
       resets that register). Every register access accepted at or before
       ``X``, other than one held from an earlier pulse, is answered by
       ``X + 1``, since the engine answers it at the edge after acceptance.
   * - At or before ``X``, answered later (a window access)
     - SLVERR; a read returns 0. A window write may or may not have landed,
       as for any access that meets a core reset.
   * - ``X + 1`` (phase 1 only), with ``N`` = 1, so that the edge is ``R``
     - Performed after the core reset has reached every register that it
       resets. A register read returns the reset state with OKAY, and a
       register write loads its register at edge ``R + 4``; the response is
       valid from the ``axi_clk`` edge ``R + 6``, four core cycles later than
       without the reset. A window access starts at ``R + 4``, three core
       cycles later than without the reset, and is answered at the first
       ``axi_clk`` edge after it finishes: at ``R + 8`` for a schedule SRAM
       and at ``R + 10`` for an instruction SRAM.
   * - ``X + 1`` (phase 1 only), with ``N`` of 2 or more
     - SLVERR, whatever the address, at the ``axi_clk`` edge ``X + 5``; a
       read returns 0. The access changes nothing: the engine never acts on
       it.
   * - ``X + 2`` to ``R + 3``
     - None: the slave accepts nothing at these edges.
   * - ``R + 4`` or later
     - Normal.

With pulses in succession the table applies to each pulse in turn: an access
held from ``X + 1`` = ``R`` of one pulse is served at ``R + 4`` if the next
pulse's ``X`` is ``R + 3`` or later, and otherwise completes with SLVERR and
changes nothing.

An access answered by ``X + 1`` counts as answered before the reset, so the
general rule's SLVERR applies from ``X + 2``. An access accepted after ``X``
and before ``R`` therefore completes with SLVERR and changes nothing, and one
accepted at or after ``R`` is performed after the reset, as the general rule
of `AXI4-Lite access while a reset is active`_ requires: a ``CONTROL`` write
that sets ``run`` cannot be carried across a core reset of any length. A pulse of ``rst_axi_n`` at the same time
adds the AXI reset's own rules: no access is accepted and no response is
given while the slave is in reset.

Erratum of revisions A, B and C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revisions A, B and C, the slave sees a core reset only when the engine's
own reset arrives: it accepts no access at the edges ``X + 4`` to ``R + 3``,
but it can accept one at ``X + 1`` to ``X + 3``, and the access engine serves
an access accepted at ``X + 1`` or ``X + 2`` at once, before the reset has
reached the registers. So:

* A register read accepted at ``R`` or later but before ``X + 3`` (a pulse of
  one or two core cycles) returns the state from before the reset with OKAY,
  and a write lands before the reset and is undone by it. An access accepted
  at ``X + 3`` completes with SLVERR. An access presented after the pin rises
  behaves as documented if ``rst_n`` is held low for at least 4 core cycles
  (``N`` of 4 or more, so that such an access is accepted at ``R + 4`` or
  later), or if no access is presented until edge ``R + 2`` has passed (its
  acceptance edge is then ``R + 4`` or later).
* An access accepted at or before ``X + 3`` whose response comes after ``X``
  can complete with OKAY and the state from before the reset (as the core
  stood when the engine served it, up to edge ``X + 3``), or with SLVERR,
  whatever the pulse's length, and a write in it may be undone by the reset.
  Treat as void any response to an access in flight within two ``axi_clk``
  cycles of ``rst_n`` falling, that is, accepted at ``X + 3`` or earlier and
  not answered by ``X``.

Revision C's bench shows both parts in its runs of the revision D sweep,
which list the cases that revision C fails (the listed miss
``advance_short_reset`` among them).

Cluster ports
-------------

The cluster is a hardened partition placed four times. Its ports are used only
inside the tile. Every input is registered at the cluster's edge and every
output comes from a register.

.. list-table:: Cluster ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset synchronizer.
   * - ``fetch_valid``, ``fetch_step``
     - in
     - 1, 8
     - F1 of the sequencer.
   * - ``lane_in``
     - in
     - 12
     - Network registers ``N[c][*]``.
   * - ``result_out``
     - out
     - ``PROCESSORS``
     - Result copy flops.
   * - ``load_addr``
     - in
     - 14
     - {SRAM[3:0], row[7:0], word[1:0]}.
   * - ``load_wdata``, ``load_strobe``
     - in
     - 32, 4
     - Window write data and byte strobes.
   * - ``load_write``, ``load_read``
     - in
     - 1
     - One-cycle request pulses.
   * - ``load_rdata``
     - out
     - 32
     - Window read data, valid with ``load_done``.
   * - ``load_done``, ``load_error``
     - out
     - 1
     - One-cycle completion pulse; ``load_error`` with it when a fetch
       displaced the access.
   * - ``scan_en``
     - in
     - 1
     - Scan enable, and test enable of the clock gates.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four scan chains; ``scan_out`` tied low in the RTL.
   * - ``spare_in[0]``
     - in
     - 1
     - Revision A: reserved, unused. Revision B: cancel, driven from the top's
       fourth stop mark (see `Timing of a stop`_). The cluster registers it,
       and while the register is 1 it suppresses the execute in progress and
       clears its pipeline valid bits.
   * - ``spare_in[3:1]``, ``spare_out``
     - in, out
     - 3, 4
     - Reserved for engineering changes. ``spare_in[3:1]`` is unused and
       ``spare_out`` is 0 in both revisions.

The cluster accepts a new request only after ``load_done`` of the previous
one. A request with an SRAM number at or above ``ceil(PROCESSORS / 2)`` is not
sent by the top.
