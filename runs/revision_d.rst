Revision D: run record
======================

Revision D is a metal-only change on the grade's routed revision C
(``build/tile_c_1g/final.def``, release 1.2's base), made by
``flow/tile/eco4.tcl`` on ``flow/common/spare_change.tcl``. The nets it reads
are found by ``scripts/net_functions.py`` against ``eco/eco4/nets.py``: the
synchronized, cluster and core resets, the engine's idle and respond states,
aborted and its term with the request, the request, the ``ID`` read decode and
revision B's version bits. The base pins it moves are found the same way or by
tracing the fan-in of named registers (the slave's ready registers, its
response and read data registers, the engine's state and aborted). All runs
below are on the same base; the base was never rebuilt for revision D, and
revision C rebuilt identical by checksum when the change script's shared
procedures gained an optional placement hint.

Change runs
-----------

Worst setup at SS from the sign-off command's ``--only slack`` on each run's
finish stage; the proof is the equivalence checker in mode settled against
revision D's RTL of the time.

.. list-table:: Revision D's change runs
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Proof
     - Cause, and what the next run changed
   * - D1
     - not timed
     - not run
     - The change as first written took AND2 gates, but the five islands
       packed by the control registers had none left after revision C, so
       its AND gates came from islands 66 to 153 um away. The next run used
       the kinds at hand: AOI22 with paired inputs as a NOR2, OR2 and
       inverters.
   * - D2
     - -320.9
     - inconclusive
     - The request decode read ``aborted | S | C | K`` through two OR2 and a
       NOR2x1 that drove six pins across 70 um (143 ps, 242 ps slew) into
       revision B's breakpoint write decode; the accept path missed by 38 ps
       and the slave's answer gate stood 79 um from its pins. The later reset
       stages and aborted then came from spare flops a cycle ahead
       (``reset_late_n``, ``blocked_late_n``), the slave's copies of the
       decode term and the accept term took gates of their own by the
       synchronizer, and the answer gate one by the engine.
   * - D3
     - +2.6
     - inconclusive
     - The slave's copies read the synchronized reset from a BUFx2 with eight
       loads (98 ps). They took the synchronizer's own output instead. The
       proof, in mode settled as in D2, found no relation between the
       registers; a proof in paired mode was tried next to see which.
   * - D4
     - +32.4
     - inconclusive (paired mode)
     - The two new spare flops stored the complement of the RTL's registers,
       which paired mode takes as a difference. The RTL was written with the
       registers as stored (``reset_late_n``, ``blocked_late_n``), and
       ``blocked_late_n``'s flop went by the synchronizer.
   * - D5
     - +43.3
     - inconclusive (paired mode: 5 points differ)
     - The request decode's term ``request & aborted`` comes from the same OR2
       as aborted's own next state, which the change kept on ``aborted``: an
       idle engine held by a reset still formed a finish, and the engine's
       response registers took it (unseen at the ports, since the held state
       stays idle). Random paired states in a comparison of the next states
       had not shown it. The term's other readers took an OR2 of their own
       on ``blocked``.
   * - D6
     - +39.1
     - EQUIVALENT
     - Signed off in the clean run of ``2aa9e85`` (below). Two one-cycle
       ``rst_n`` pulses one cycle apart, at the phase in which the slave never
       samples ``core_reset``, then showed that it cleared the abort of a
       window access in flight (the hold took priority) and served it again
       after the resets with OKAY, and served a register write held from
       ``R1`` after both resets. The RTL took ``request_seen`` and set
       ``aborted`` when the synchronized reset rises with the request present,
       with the hold keeping it.
   * - D7
     - -22.5 (engine)
     - not run
     - The mend as first wired took a new AOI22 pair before the old aborted
       gate, from islands 7 and 3, 58 to 81 um away, so the core reset reached
       aborted through three gates; and it took the engine's OAI22, so the
       answer's void went to island 7 and its wire slowed the acknowledge
       (response -1.7 ps). The core reset then entered the last gate alone
       (``core_reset_n | hold`` against ``aborted_kept_n`` and the start
       term), and the new gates came after all others.
   * - D8
     - +9.4
     - not run
     - The start term's NAND2 read the synchronized net, whose BUFx2 then
       drove 29.6 fF, and the engine's request decode slowed into
       ``read_data[18]``. The term reads ``reset_early`` instead, which equals
       the synchronized reset wherever ``cluster_reset`` is low.
   * - D9
     - +15.5 (spare flops)
     - not run
     - ``blocked_late_n``'s data went through five gates across three
       islands. The blocked stage needs no start term, since ``reset_early``
       covers it, so it took an OAI22 of its own on aborted's next state
       without it.
   * - D10
     - +30.6
     - EQUIVALENT
     - Final.

From D7 on, the figure is the tile's worst setup at SS on the flow's own
extraction (``make GRADE=1g d-change-paths``), which read 31.5 ps on D6.

On D10 the change uses 25 spares of eight islands: four flops, five NOR2,
three OR2, two AND2, one NAND2, two AOI22, three OAI22, one XOR2 and four
inverters. It rewires
aborted's and the state's next states, read data bits 16 to 18, the slave's
accept term, its response and read data select, and the engine's request
decode where it read aborted; no cell is added, removed, moved or resized,
and only the nets whose pins changed are routed again.

.. list-table:: Spares used by revision D (``build/tile_d_1g/reports/eco.txt``)
   :header-rows: 1

   * - Gate
     - Kind
     - Island
     - Output net's wire (um)
   * - ``blocked_n``, ``blocked_slave_n``
     - NOR2
     - 13, 2
     - 37.9, 52.7
   * - ``pending``, ``pending_slave``, ``blocked_kept_n``
     - OR2
     - 13, 2, 10
     - 75.5, 52.2, 23.3
   * - ``engine_run_n``, ``answer``
     - AOI22
     - 11, 13
     - 9.5, 41.5
   * - ``void_mux``, ``aborted_hold``, ``kept_or_reset``
     - OAI22
     - 13, 7, 15
     - 13.0, 71.5, 112.7
   * - ``reset_early_n``, ``blocked_next_n``, ``seen_begins``
     - NOR2
     - 3, 7, 15
     - 105.6, 148.0, 113.1
   * - ``keep_n``, ``hold``
     - AND2
     - 7, 15
     - 1.7, 112.9
   * - ``begin_n``
     - NAND2
     - 7
     - 0.3
   * - ``identity_18``
     - XOR2
     - 11
     - 24.2
   * - ``pending_n``, ``acknowledge_n``, ``void``, ``reset_early``
     - INV
     - 13, 11, 13, 3
     - 0.8, 14.5, 0.5, 63.4
   * - ``reset_late_n``, ``blocked_late_n``, ``answer_void``,
       ``request_seen``
     - flop
     - 12, 2, 11, 11
     - 85.9, 86.8, 15.6, 71.3 (the scan chain nets they drive)

The gates whose paths bind stand within 25 um of their cells. The islands by
the engine had no AND2, NAND2, NOR2 or AOI22 left, so the gates of aborted's
next state came from islands 7 and 15, 55 to 80 um away; the core reset
reaches aborted through one of them, and the rest start at registers.

Paths before and after
----------------------

``make GRADE=1g d-change-paths``, worst slack into each group of ends on the
flow's own extraction::

  change paths of build/tile_c_1g at ss:  accept 150.2, response 232.6, engine 189.6, registers 51.5, read data 111.3
  change paths of build/tile_d_1g at ss:  accept 112.9, response 78.9, engine 173.1, registers 30.6, read data 72.3,
                                          spare flops 39.7
  change paths of build/tile_c_1g at ff:  accept 30.7, response 43.5, engine 44.0, registers 54.2, read data 55.7
  change paths of build/tile_d_1g at ff:  accept 30.7, response 43.6, engine 44.0, registers 54.3, read data 55.7,
                                          spare flops 49.0

The registers' worst path runs from ``blocked_late_n``'s flop through the
slave's copy of the decode term into revision B's breakpoint write decode;
before, the same decode's worst path ran from the AXI request. The spare
flops' worst path runs from the slave's state through aborted's kept term
into ``blocked_late_n``.

Spare inventory
---------------

``make GRADE=1g spare-inventory CHECK_D=1``, with the spares that revisions C
and D use counted against revision B's tile::

  spares tile_d_1g: 266 cells in 19 islands (1.40% of 19002), 38 flops at 436.2 to 464.5 ps, insertion 471.1 ps,
    farthest cell 52.6 um (limit 55), islands near u_sequencer 4, u_control_registers 4, u_core_access 4,
    62 used, 204 left PASS

Bench and proof
---------------

Revision D's bench list (12 runs, ``designs/tile_d_1g.json``) passes in the
simulator and in the sign-off command's. Its test ``reset_pulse_train`` meets
two and three one-cycle ``rst_n`` pulses one cycle apart with a window read and
write accepted at ``X1 - 1`` and ``X1 - 3`` and with ``CONTROL`` and
``LAST_STEP`` writes and a ``LAST_STEP`` read accepted at ``R1``, and checks
the response, read data, every register and the window word after the
resets. On D6's RTL it misses all 14 cases::

   tile_tb: 2 pulses, window read presented for X1-1: accepted at X1-1, OKAY valid from R2+10, data 159d9491
   pulse train case miss: 2 pulses, CONTROL write presented for X1+1, OKAY, expected SLVERR, register 04 OKAY 00000001 after the resets, expected 00000000
   tile_tb: core reset pulse trains, 14 cases, 14 missed

and on D10's it passes (``14 cases, 0 missed``), every response SLVERR from
``R + 6``. A window write that meets the first pulse may land, as the tile
interface allows for any access that meets a core reset; the test takes the
word as either the old or the written one, so it cannot tell a write
repeated after the resets from one that landed before them; the response
does. Revision C under revision D's bench
(``make c-reset-misses``) misses 177 of the sweep's cases, all within its
erratum, and ``advance_short_reset``; the list is
``runs/revision_c_reset_misses.txt``, and the target fails on a list with one
case taken out. The gate netlist of D6 also passed revision C's 12 runs and
``advance_short_reset`` in the simulator (the ``ID`` check aside, which then
still expected version 3).

The equivalence checker proved D6's netlist equal to revision D's RTL of the
time, and D10's equal to the mended RTL, in mode settled (as for revisions B
and C), with the spare flops named after the RTL's registers in the proof's
copy. The paired mode stays inconclusive on
registers of the base that no name pairs.

Clean sign-off of D6
--------------------

``make signoff PIN_CPUS=0-13`` on a clean checkout of ``2aa9e85``, with an
empty build folder, ran 5 h 33 min (the 900 MHz grade's part first, then the
grade's) and ended with exit 0. The rebuilt layouts of revisions A, B and C
matched release 1.2's checksums (``release checksums: 12 passed, 0 failed`` at
900 MHz and ``15 passed, 0 failed`` in the grade), and the comparison failed
on one changed byte as it must (``11 passed, 1 failed`` and ``14 passed, 1
failed``). The five change proofs (cluster B, tile B1, tile B, tile C, tile D)
ended EQUIVALENT. Every own check passed, with each failure demonstration;
revision D's::

   flat timing func ss: PASS setup WNS 31.5 ps at u_control_registers.breakpoint[1]$_SDFFE_PP0P_/D
   flat timing func ff: PASS hold WNS 5.7 ps at u_cluster_0/g_processor[15].u_processor.u_stack.g_row[12].entry$_DFFE_PP_/SI
   flat clock ss: PASS clk insertion 507.1 ps at u_cluster_0/g_bank[0].u_bank.instruction[19]$_DFF_P_/CLK (limit 595), 14769 registers, 13620 inside clusters
   scan check: 5 passed, 0 failed
   reset check: 8 passed, 0 failed
   spares tile_d_1g: 266 cells in 19 islands (1.40% of 19002), 38 flops at 436.2 to 464.4 ps, insertion 470.9 ps,
     farthest cell 52.6 um (limit 55), islands near u_sequencer 4, u_control_registers 4, u_core_access 4, 56 used, 210 left PASS
   revision C misses: 177 sweep cases, as listed in runs/revision_c_reset_misses.txt
   revision C misses: advance_short_reset fails on revision C, as listed
   revision C misses: failed on a list with a case taken out, as it must

The sign-off command's lines::

   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cluster_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tile_c_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tile_d_1g: 31 passed; not applicable: antenna, rebuilt, faults

Each run's record check passed against ``runs/signoff.csv``, so every figure
equals its recorded one; revision D's are setup +39.1 ps at SS, hold +11.7 ps
at FF and power 280.9 mW at TT, as on D6. ``make release`` has not run on
this build.

Sign-off of D10
---------------

On an empty build folder, both grades were built from RTL to GDS, then built
again from synthesis once their stages read the constraints without the
SRAM's check derate (``flow/constraints.mk``), and revision D was made four
times on the same revision C (D7 to D10). The sign-off command then ran on
every configuration of the working build of ``736edc7``, one at a time with
``--record``, and the steps of ``make signoff`` other than the sign-off
command ran as their make targets beside it: the change proofs of both
grades (three at 900 MHz and five in the grade, all EQUIVALENT), every own
check with its failure demonstration, the SRAM input slack, the spare
inventory on all six layouts, revision C's listed misses, and the hand-off. The release
checksum comparison passed on both grades (``12 passed, 0 failed`` and ``15
passed, 0 failed``) and failed on one changed byte as it must.

Revision D's own checks::

   flat timing func ss: PASS setup WNS 30.6 ps at u_control_registers.breakpoint[1]$_SDFFE_PP0P_/D
   flat timing func ff: PASS hold WNS 5.7 ps at u_cluster_0/g_processor[15].u_processor.u_stack.g_row[12].entry$_DFFE_PP_/SI
   flat clock ss: PASS clk insertion 507.1 ps at u_cluster_0/g_bank[0].u_bank.instruction[19]$_DFF_P_/CLK (limit 595), 14769 registers, 13620 inside clusters
   scan check: 5 passed, 0 failed
   reset check: 8 passed, 0 failed
   sram slack: tile_d_1g FF hold 88.0 ps at u_schedule_fetch.schedule[1].u_sram.u_ram/addr_in[0] (5 SRAMs)
   sram slack: tile_d_1g SS setup 105.7 ps at u_schedule_fetch.schedule[2].u_sram.u_ram/we_in (5 SRAMs)
   revision C misses: 177 sweep cases, as listed in runs/revision_c_reset_misses.txt
   revision C misses: advance_short_reset fails on revision C, as listed

The sign-off command's lines, with the start of each run::

   23:45:06  SIGNOFF PASS cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   23:59:12  SIGNOFF FAIL cluster_b (not signed off): 18 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir; not applicable: antenna, rebuilt, levels, faults, record
   00:08:46  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   00:41:12  SIGNOFF FAIL tile_b (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   01:14:06  SIGNOFF PASS cluster_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   01:29:30  SIGNOFF PASS cluster_b_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   01:46:39  SIGNOFF PASS tile_d_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
   02:26:21  SIGNOFF PASS cluster_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   02:39:04  SIGNOFF PASS tile_1g: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   03:10:04  SIGNOFF PASS tile_b_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
   03:38:40  SIGNOFF PASS tile_c_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
   04:15:51  SIGNOFF PASS tile_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The first runs of ``cluster_b`` and ``tile_b`` failed: ``cluster_b``'s on
files of revision B's sources that the build had not yet made (they come from
the proofs' step of ``make signoff``, which had not run), and ``tile_b``'s on
``levels`` alone, which read that failed report. Both were run again after the
proofs. With ``--record`` the record check writes the figures and compares
none, so each run counts one check fewer than a run against the records, and
``git diff runs/signoff.csv`` stands for the comparison. Only revision D's
recorded figures moved: setup at SS from +39.1 to
+38.5 ps, hold at FF from +11.68 to +11.70 ps, 9,839 synthesized cells (its
RTL is synthesized with the constraints whole) and 377,676 um of wire; power
stays 280.9 mW. Revision D's mutants and coverage are as before: 30 of 30 and
19 of 20 caught, 99.5% of lines and 98.7% of branches.

