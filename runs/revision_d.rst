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
     - Final.

On D6 the change uses 19 spares of seven islands: three flops, four NOR2,
three OR2, three AOI22, one OAI22, one XOR2 and four inverters. It rewires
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
     - 38.8, 52.7
   * - ``pending``, ``pending_slave``, ``blocked_kept_n``
     - OR2
     - 13, 2, 10
     - 74.0, 52.2, 23.4
   * - ``engine_run_n``, ``answer``, ``aborted_hold``
     - AOI22
     - 11, 13, 7
     - 9.4, 41.5, 72.6
   * - ``void_mux``
     - OAI22
     - 13
     - 13.0
   * - ``reset_early_n``, ``blocked_next_n``
     - NOR2
     - 3, 7
     - 105.6, 148.3
   * - ``identity_18``
     - XOR2
     - 11
     - 24.2
   * - ``pending_n``, ``acknowledge_n``, ``void``, ``reset_early``
     - INV
     - 13, 11, 13, 3
     - 0.8, 14.2, 0.5, 63.2
   * - ``reset_late_n``, ``blocked_late_n``, ``answer_void``
     - flop
     - 12, 2, 11
     - 85.8, 87.1, 16.0 (the scan chain nets they drive)

The gates whose paths bind stand within 25 um of their cells; those that feed
only the spare flops' data inputs (``reset_early_n``, ``blocked_next_n``,
``aborted_hold``) came from islands 3 and 7, 55 to 60 um from the engine,
where their long wires cost nothing.

Paths before and after
----------------------

``make GRADE=1g d-change-paths``, worst slack into each group of ends on the
flow's own extraction::

  change paths of build/tile_c_1g at ss:  accept 150.2, response 232.6, engine 189.6, registers 51.5, read data 111.3
  change paths of build/tile_d_1g at ss:  accept 102.9, response 73.8, engine 165.6, registers 31.5, read data 65.6,
                                          spare flops 126.7
  change paths of build/tile_c_1g at ff:  accept 30.7, response 43.5, engine 44.0, registers 54.2, read data 55.7
  change paths of build/tile_d_1g at ff:  accept 30.7, response 43.7, engine 43.9, registers 54.4, read data 55.6,
                                          spare flops 49.5

The registers' worst path runs from ``blocked_late_n``'s flop through the
slave's copy of the decode term into revision B's breakpoint write decode;
before, the same decode's worst path ran from the AXI request.

Spare inventory
---------------

``make GRADE=1g spare-inventory CHECK_D=1``, with the spares that revisions C
and D use counted against revision B's tile::

  spares tile_d_1g: 266 cells in 19 islands (1.40% of 19002), 38 flops at 436.2 to 464.4 ps, insertion 470.9 ps,
    farthest cell 52.6 um (limit 55), islands near u_sequencer 4, u_control_registers 4, u_core_access 4,
    56 used, 210 left PASS

Bench and proof
---------------

Revision D's bench list (12 runs, ``designs/tile_d_1g.json``) passes in the
simulator and in the sign-off command's. Revision C under revision D's bench
(``make c-reset-misses``) misses 177 of the sweep's cases, all within its
erratum, and ``advance_short_reset``; the list is
``runs/revision_c_reset_misses.txt``, and the target fails on a list with one
case taken out. The gate netlist of D6 also passed revision C's 12 runs and
``advance_short_reset`` in the simulator (the ``ID`` check aside, which then
still expected version 3).

The equivalence checker proved D6's netlist equal to revision D's RTL in mode
settled (as for revisions B and C), with the spare flops named after the RTL's
registers in the proof's copy. The paired mode stays inconclusive on
registers of the base that no name pairs.

Clean sign-off
--------------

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
