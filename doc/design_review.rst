Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. A second reading of the plan added
cases R1 to R4, the review of revision B's plan added cases E1 to E8, and the
review of the 1.0 GHz grade's plan added cases G1 to G4, the review of the
spare cells and revision C added cases H1 to H6, and the review of revision D
added cases J1 to J5. Each
row gives the failing case, its severity, the fix (or the reason for none) and
the test or run that covers it. Bench runs are named as ``+test=NAME`` of the
tile testbench; the ``stop_*`` tests are revision B's, run in the groups that
revision B's bench list gives them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write that clears ``run`` lands at step 250 in one tile and at step 2
       of the next emulated cycle in its neighbour, so one tile runs an extra
       emulated cycle against a stopped link.
     - Serious
     - Every emulated cycle starts on ``step_sync``, and the sequencer waits
       for it after the last step. Clearing ``run`` takes effect at the end of
       the cycle in progress.
     - Bench ``runstop``
   * - 2
     - A result of step 98 sent to step 1 of the next emulated cycle sits in a
       lane register during the idle gap. Registers that reload every cycle
       lose it.
     - Serious
     - Every step-path register loads only on its step's execute edge and has
       a stated reset value.
     - Bench ``wrap`` (with and without idle gaps, compared)
   * - 3
     - Six processors that pair entries of two stacks can need one entry on
       two operand positions in one step.
     - Serious
     - None: a port field would add 8 bits to a full 64-bit instruction. The
       specification states the port-per-position rule and the OR outcome of
       a conflict.
     - Bench ``wrap`` (all four ports of one stack in one step, a
       conflicting pair)
   * - 4
     - Holding the pipeline for a mid-cycle stop re-clocks the SRAM with the
       next address, so a step is lost; the inbound link register loses a
       value the same way.
     - Serious
     - Fetched steps are cancelled and fetched again on resume; no SRAM is
       frozen; step-path registers follow row 2.
     - Bench ``stop_phase`` (a stop at every pipeline phase against an
       unbroken run) and ``stop_stacks``
   * - 5
     - With ``run`` and the last step in the AXI slave, an AXI reset at step
       120 sets the last step back to its default and the tile runs stale
       rows.
     - Serious
     - Control registers are core-domain flops that only ``rst_n`` resets.
     - Bench ``axireset``
   * - 6
     - ``axi_phase`` used as a clock-gate enable can stop the AXI clock during
       reset or shorten an AXI cycle after a glitch.
     - Serious
     - A free-running divide-by-two whose phase is loaded from ``axi_phase``
       only during the core reset.
     - Bench ``phase``
   * - 7
     - The clusters leave reset two cycles after the top, so a ``step_sync``
       right after reset drops step 0 in the clusters only.
     - Serious
     - The top and the clusters leave reset on the same edge; the interface
       states the least gap from ``rst_n`` release to ``step_sync``.
     - Bench ``corereset``
   * - 8
     - A window read accepted just before ``step_sync`` meets the fetch of
       step 0 on the single SRAM port.
     - Serious
     - The fetch owns the port; windows are served only when idle; an access
       that meets a fetch completes with SLVERR and changes nothing.
     - Bench ``window``
   * - 9
     - Eight SRAMs in a 150 um cluster leave 4 um pin channels, fewer tracks
       than the read-data nets alone.
     - Serious
     - The cluster width follows the SRAM row with 12 to 15 um channels, and
       utilization is counted over the placeable area.
     - Cluster floorplan and its global-route congestion map
   * - 10
     - A 73 um south band cannot hold an upright 84 um SRAM.
     - Serious
     - The band follows from the square outline and holds the SRAMs upright.
     - Tile floorplan script and the floorplan check
   * - 11
     - Over 1,100 SRAM inputs per cluster need 55 ps of hold at every corner;
       hold repair alone would add thousands of buffers.
     - Serious
     - SRAM clock pins take an early tap of the register tree; the cost in
       cells is counted.
     - Cluster clock tree check and sign-off hold at FF (``runs/cluster_sram_clock.rst``);
       the worst SRAM input slack with the 10% check derate (``make sram-slack``)
   * - 12
     - A partial row write corrupts the partner processor's instruction, and
       the kit's model ORs writes.
     - Minor
     - Read-modify-write of each word, and an own SRAM model that
       overwrites.
     - Bench ``load``
   * - 13
     - An odd ``PROCESSORS`` had no SRAM for its last processor.
     - Minor
     - ``ceil(PROCESSORS / 2)`` SRAMs.
     - Elaboration at 13 in ``make lint``
   * - 14
     - ``result_out`` was said to be registered on both sides, but the top's
       register follows a 96-to-1 select.
     - Minor
     - The plan says so and the cluster's output budget includes the select.
     - Cluster port budgets in sign-off and the flat timing check
   * - 15
     - At 20 processors ten SRAMs widen the cluster beyond the loop's wire
       budget.
     - Minor
     - Derive the floorplan and loop budget again if ``PROCESSORS`` moves.
     - Sizing record in the specification
   * - 16
     - A serial clock trunk spends the skew budget between south and north
       clusters.
     - Minor
     - One balanced point feeds all four cluster pins; skew split 30 ps
       between cluster pins and 50 ps inside.
     - Flat clock check (``make tile-flat-clock``)
   * - 17
     - M8 straps reach the cluster's M6 straps only where they overlap.
     - Minor
     - M8 straps lie over the cluster M6 straps, and the clusters sit on a
       multiple of the strap pitch.
     - Tile floorplan check (straps under M8) and sign-off's grid and ir checks
   * - R1
     - Two linked tiles stopped at one breakpoint resume at different times,
       because ``run`` is written in one tile before the other; a
       ``step_sync`` between two ``run`` writes also starts one tile an
       emulated cycle early.
     - Serious
     - Resume only on ``step_sync``; the chip withholds ``step_sync`` while
       software writes ``run`` in several tiles.
     - Specification (starting linked tiles); bench ``stop_review``
   * - R2
     - A breakpoint compared in the sequencer cancels the steps behind it and
       stops short of its step, then matches again on every resume.
     - Serious
     - The match travels with its step; the tile stops after that step
       executes, reports it, and resumes at the next.
     - Specification (ECO readiness); bench ``stop_review``
   * - R3
     - A fetch that displaces the write-back of a window write cannot be
       reported by ``load_done`` alone, so the word is silently lost or the
       access hangs.
     - Serious
     - Cluster output ``load_error`` with ``load_done``; the top answers
       SLVERR.
     - Bench ``window`` (a start on every cycle of a window write)
   * - R4
     - ``axi_phase`` had no stated meaning, and one natural reading inverts
       the AXI clock against the master's.
     - Serious
     - ``axi_phase`` toggles on every core edge and is high in the core cycle
       that ends at a rising edge of the master's AXI clock.
     - Bench ``phase``
   * - E1
     - The step register loads on every issued step, so at a stop it holds the
       last step issued behind the stopped one. A resume that counts on from
       it skips the cancelled steps, and one that restarts the cycle repeats
       the executed ones.
     - Serious
     - The stop reloads the step register with the stopped step, and a resume
       issues the stopped step plus one, with priority over the cycle-start
       rule.
     - Bench ``stop_phase``
   * - E2
     - A cancel raised at the matching step's execute edge reaches the
       registered cluster input one step late, so the next step executes in
       the clusters but not in the top.
     - Serious
     - The cancel is launched from the mark as it travels (``stop_marks[4]``),
       so the cluster registers it at the stopped step's execute edge.
     - Bench ``stop_phase``; the cancel's port budget in the cluster's
       sign-off and its paths in ``runs/revision_b.rst`` (``make loop-paths``)
   * - E3
     - Clearing ``run`` mid-cycle in linked tiles lands at a different edge in
       each, so they stop on different steps and a link value reaches a tile
       that has already stopped.
     - Serious
     - A run-clear stop is for one tile, or for tiles with idle links. Linked
       tiles stop on one common breakpoint.
     - Specification (linked tiles in revision B); bench ``stop_meet``
   * - E4
     - A breakpoint written while linked tiles run lands before its step in
       one tile and after it in another, so they stop in different emulated
       cycles.
     - Serious
     - The breakpoint is written only while the tiles are idle, or stopped
       with ``step_sync`` withheld.
     - Specification (linked tiles in revision B)
   * - E5
     - A stop on the last step, with ``step_sync`` on that step, has already
       issued steps of the next cycle. Resuming at the stopped step plus one
       runs past ``LAST_STEP``, and ``CYCLES`` counts the cancelled start and
       the restart.
     - Serious
     - A resume after the last step starts a new emulated cycle at step 0.
       ``CYCLES`` counts a cycle when its step 0 executes, so the cycle is
       counted once.
     - Bench ``stop_meet``
   * - E6
     - The breakpoint has no off value, since every value from 0 to 255 names
       a step, so no program runs in revision B as in revision A.
     - Serious
     - An ``ENABLE`` bit that resets to 0.
     - Bench ``stop_review``
   * - E7
     - New registers with enables behind new clock gates need new clock-tree
       leaves, which breaks the rule for a hand change on the routed
       databases.
     - Serious
     - The new registers hold with multiplexers on existing clock leaves. No
       clock gate is added, and every existing register keeps its name.
     - The change stages' report of each new flop's clock leaf
       (``runs/revision_b.rst``)
   * - E8
     - A breakpoint stop with ``run`` still set resumes at the chip's next
       ``step_sync``, before software can read the stopped state.
     - Serious
     - The stop clears ``run``, unless a ``CONTROL`` write lands at the stop
       edge. Software sets ``run`` to resume.
     - Bench ``stop_review``
   * - G1
     - The tile's share of the static drop fails at 1.0 GHz: with the SRAMs at
       4.44 mW and the clusters' switching power following the clock, the
       tile would read about 2.16% and 2.11% of its 2.0%, and the M8 and M9
       straps are the tile's supply pins.
     - Serious
     - The grade shares the 3% as 0.6% in the cluster and 2.4% at the tile
       (its locked limits); the grid stays as in A, below M8 too, unless a
       drop check asks for a change.
     - Sign-off drop checks of ``cluster_1g`` and ``tile_1g`` (and of both
       revision B configurations), with the grade's cluster power
   * - G2
     - Revision B cannot follow onto the grade: its worst tile path (AXI
       request address through the new decode to the access engine's read
       data) would miss by about 70 ps at 1.0 ns while the change holds every
       base cell, and its cells are synthesized at 1,111 ps.
     - Serious
     - The grade covers both revisions; its base tile is repaired with the
       margin that revision B costs at 900 MHz on the paths the changes
       lengthen; the change's cells are synthesized at the configuration's
       period and sized for setup in the change stage.
     - Sign-off of ``tile_b_1g``; the paths' table before and after the
       changes (``make eco-paths``) in ``runs/grade_1g.rst``
   * - G3
     - Two of the plan's levers do not exist (the processor block's shape is
       fixed and the north clusters' nets already use M7), and the cluster
       needs about 68 ps.
     - Minor
     - Threshold voltage and sizing within the 35% SLVT share, useful skew
       within the skew target, placement and repeaters; the ``result_out``
       split moves to 0.64 ns outside.
     - Sign-off timing of ``cluster_1g`` and ``tile_1g``; the SLVT share
       check of both levels; flat timing across the tile
   * - G4
     - SRAM input hold at FF has no room for a faster register tree or faster
       launching flops; either turns into hold buffers.
     - Minor
     - The launching registers keep revision A's clock arrival at FF or
       later and stay off SLVT, the cells that feed only SRAM inputs keep
       their cells, and the SRAM-input hold buffers are counted against A's 32.
     - Sign-off hold at FF of ``cluster_1g``; ``make GRADE=1g sram-launch``
       (arrival, threshold voltage and hold buffers) in ``runs/grade_1g.rst``
   * - H1
     - Spare flops on the nearest clock leaf land behind clock gates: a flop
       on the cycle counter's leaf loses a write made while stopped, and on
       the response gate's leaf it loads only when an access finishes.
     - Serious
     - Spare flops are sinks of the ungated core clock root, never of a gated
       or ``axi_clk`` net. At the top they are on the root before the tree is
       built. In the cluster they join the root once the tree is built, each
       island's pair behind a buffer of its own, because as tree sinks they
       took the cluster's insertion over its limit (see H3).
     - The spare inventory (root, leaf and arrival of every spare flop);
       bench runs that set ``ADVANCE`` while stopped and right after
       ``rst_n``
   * - H2
     - No existing net carries the resume step at the stop edge, and a
       one-time update goes stale when ``LAST_STEP`` is written during the
       stop.
     - Serious
     - While stopped with ``ADVANCE`` set, ``STEP`` takes revision B's resume
       step at every edge from the one after the stop edge, built from the
       sequencer's own compare and increment nets.
     - Bench runs that single-step through a whole emulated cycle with its
       wrap, resume at the earliest edge and write ``LAST_STEP`` during a
       stop; the equivalence proof of ``tile_c_1g``
   * - H3
     - The cluster's insertion, not its skew, is the margin that spare flops
       break: the grade stood at 247.2 ps of 250 ps.
     - Serious
     - Spare flops arrive with the register mean, well inside the insertion
       and skew, and the tree is built without them. Taken as tree sinks they
       made every register later and the insertion read 270.1 ps (with flops
       in the pin channels) and 256.0 ps (without).
     - The cluster's own clock check at every corner; the spare inventory's
       arrivals (``runs/spares.rst``)
   * - H4
     - The change stage sweeps the base cell that revision C leaves without a
       load (revision B's gate on version bit 0), and it also repairs and
       refills.
     - Minor
     - Revision C's script runs no sweep, repair or fill step; the unloaded
       gate stays in place.
     - The frozen base-layers check of ``tile_c_1g``
   * - H5
     - Revision B's frozen exceptions name a repair buffer of the old base,
       which a rebuilt base renames.
     - Minor
     - The list is renewed from the rebuilt base's change report
       (``make GRADE=1g frozen-except``) and compared in ``make signoff``.
     - The frozen placement check of ``tile_b_1g``; ``make GRADE=1g
       frozen-except-check``
   * - H6
     - Band-only islands leave the top's cells by the clock hub and the north
       clusters' ports 113 to 121 um from the nearest island.
     - Minor
     - Islands also stand by the clock hub in the vertical channel and in the
       rows by the north clusters' ports.
     - The spare inventory's distance report
   * - J1
     - The one named test of a short core reset (a one-cycle pulse at the
       ``axi_clk`` phase at which the slave never samples ``core_reset``)
       passes a fix in the engine alone; at the other phase, or for a pulse of
       two cycles or more, the slave's ``complete`` ends the access with
       SLVERR.
     - Serious
     - The slave's terms are part of the change. Its ``accepting`` term
       takes nothing while a reset is on its way (the edges ``X + 2`` to
       ``R + 3``), so the only acceptance inside the window is at ``X + 1``,
       and its completion takes the engine's answer only if that answer was
       not formed with a reset on its way. Its ``complete`` term still ends an
       access that meets ``core_reset`` with SLVERR: with acceptance limited
       so, it can meet only accesses accepted before ``R``, and an access
       accepted at ``R`` (a one-cycle pulse, at the phase that never samples
       ``core_reset``) is held by the engine until the reset has passed.
     - Revision D's bench sweep (pulses of 1 to 4 cycles and a long one, both
       phases, reads and writes, response and value); the equivalence proof
       of ``tile_d_1g``
   * - J2
     - A write accepted in the synchronizer's blind window (``X + 1``) is held
       through a reset of any length and performed after it, starting the
       tile with ``run`` documented as 0.
     - Serious
     - An access accepted after ``X`` and before ``R`` completes with SLVERR
       and changes nothing: the engine never acts on it, and the slave ends it
       when it samples ``core_reset``. Only an access accepted at ``R`` is
       served after the reset. With pulses in succession, a request present
       when the synchronized reset rises is aborted, and a hold keeps the
       abort, so an access held or served when a later pulse begins also
       completes with SLVERR.
     - The sweep's writes at every edge from ``X - 1`` to ``R + 4`` under the
       long pulse, with the model's write rule by acceptance edge; the bench
       test ``reset_pulse_train`` (two and three one-cycle pulses one cycle
       apart, window accesses in flight and register accesses held at ``R``)
   * - J3
     - A boundary at ``X`` is one edge earlier than any allowed logic can see:
       a read accepted at ``X`` is answered at ``X + 1`` with the old value.
     - Serious
     - An access accepted at or before ``X`` completes with OKAY and the state
       from before the reset if the engine answers it by ``X + 1``, and with
       SLVERR if later (an answer formed while a reset is on its way is void).
       Nothing reads the first synchronizer flop.
     - The sweep's accesses at ``X - 1`` and ``X``, with the bench's read
       check accepting the state from before the reset there
   * - J4
     - The erratum of revisions A, B and C cannot be a pulse width alone: a
       3-cycle pulse gives SLVERR at ``X + 3``, and any width gives OKAY and
       the old state at ``X + 1``.
     - Minor
     - The interface document's erratum asks for ``rst_n`` low for at least 4
       core cycles or no access until edge ``R + 2``, and voids any response to
       an access in flight within two ``axi_clk`` cycles of ``rst_n`` falling.
     - The erratum (tile interface, Revision D); revision C's listed misses
       in the sweep
   * - J5
     - Revision C's bench checks ``ID`` version 3 and has no rule for
       revision D.
     - Minor
     - Revision D has its own model and bench patches in ``eco/eco4``,
       applied after revision C's, with ``ID`` version 4, the write rule of J2
       and the sweep of J1.
     - Revision D's bench list in sign-off (``designs/tile_d_1g.json``)
