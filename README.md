# Emulation processor tile

The tile is the compute unit of a 64-tile emulation processor chip in ASAP7, in
two speed grades: 900 MHz and 1.0 GHz. Four hardened clusters each hold 16 LUT4
processors with their value stacks, operand crossbar and eight instruction
SRAMs. The top level holds the network with its five schedule SRAMs, the links
to the neighbouring tiles, the step sequencer and an AXI4-Lite port for
registers and program load. The tile performs 64 LUT4 evaluations per cycle,
and an emulated design cycle takes up to 256 cycles.

Revision A is the base tile. Revision B adds a breakpoint that stops the tile
after any step of an emulated cycle and resumes it with no step lost or
repeated, and a sticky stop flag with the stopped step number. Revision B is
made by two engineering changes on A's routed layouts, so both share the
outline, pins, macros and power grid. The 1.0 GHz grade of both revisions is a
drop-in for the 900 MHz one: the same outline, pins, macros, grid and chain
order, closed again by layout from the same netlists. The grade is the layout
of the next stepping and carries spare cells at both levels. Revision C, in
the grade only, adds single stepping (`BREAKPOINT.ADVANCE`) and is made on the
grade's revision B in metal alone, from those spare cells. Revision D, in the
grade only as well, defines every AXI access that meets a short core reset and
is made on revision C in metal alone, on release 1.2's base as it stands. The
900 MHz grade carries no spare cells, so no metal-only change can be made on
it; revisions A, B and C carry an erratum for accesses around a short
`rst_n` pulse (below).

![Routed tile](doc/images/tile.png)

The routed tile of revision A, drawn by `make tile-picture-readme`
(`flow/common/picture.tcl`) with the power mesh hidden.

## Status

**Release 1.3** adds revision D of the 1.0 GHz grade: the access engine and
the AXI slave define every access that meets a core reset, however short the
`rst_n` pulse and however close the pulses (tile interface, Revision D), made
on the grade's revision C in metal alone from 25 of release 1.2's spare cells,
with no cell added, removed, moved or resized. Every configuration's
constraints derate the SRAM's setup and hold checks by 10% (55 ps of hold).
Release 1.2's base is unchanged: revisions A, B and C of both grades rebuild
with netlists, DEF and SPEF equal by checksum to release 1.2's
(`runs/release_1_2.sha256`, compared in `make signoff`), and their layout
stages read the constraints as release 1.2 made them (specification, Timing
budgets). Release 1.3 is not made yet. Its candidate is commit `736edc7`,
which sign-off passed on all ten configurations on a working build of that
commit, started empty (`runs/runs.csv`, row `signoff_7`): the sign-off command
on each configuration one at a time, every own check, the five change proofs
and the checksum comparison (`runs/revision_d.rst`, Sign-off of D10). A clean
`make signoff` of `736edc7` and then `make release` on its build have not run;
release 1.3 is made when both pass on all ten, and this README then names it.
The commits after `736edc7` add records and documents only.

**Release 1.2** is commit `a7f2812`: spare cells at both levels of the
1.0 GHz grade, the grade's revisions A and B closed again on that base, and
revision C made on the grade's revision B in metal alone, with their flow,
constraints, checks and sign-off configurations. The commits after it add
documents, records and a diagnostic target (`path-trace`) only. On a clean
checkout of `a7f2812`, the grade's part of `make signoff` (`make GRADE=1g
signoff-grade`, 89 minutes, the sign-off command on 14 cores) built the
grade's three revisions from RTL to GDS, proved each change equal to its
patched RTL, ran every own check with the spare inventory, and ended SIGNOFF
PASS on all five of the grade's configurations, each recorded with
`--record` (`cluster_1g` 28 checks, `tile_1g` 29, `cluster_b_1g` 29,
`tile_b_1g` 30, `tile_c_1g` 30); the hand-off of `a_1g`, `b_1g` and `c_1g`
was written. The 900 MHz grade's part (`make GRADE= signoff-grade`) then ran
on the same checkout, as `make signoff` does in the other order, and ended
SIGNOFF PASS on `cluster`, `tile`, `cluster_b` and `tile_b` against their
recorded figures, with every own check passing: so all nine configurations
passed one clean `make signoff` of `a7f2812` (147 minutes). `make release`
then ran the release bars on the same build and ended SIGNOFF PASS on all
nine (113 minutes; `cluster` 29, `tile` 30, `cluster_b` 30, `tile_b` 31,
`cluster_1g` 29, `tile_1g` 30, `cluster_b_1g` 30, `tile_b_1g` 31, `tile_c_1g`
31 checks), each with the record check against `runs/signoff.csv`
(`runs/runs.csv`, rows `clean_signoff_5` and `release_1_2`).

The 900 MHz grade carries no spare cells and keeps its layouts: with the flow
of `a7f2812`, revisions A and B at 900 MHz rebuild with final DEF, netlists,
SPEF and views identical by checksum to release 1.1's build (only the GDS's
time stamp differs), and their recorded figures stand.

**Release 1.1** is commit `704c1c7`: release 1.0's 900 MHz grade and the
1.0 GHz grade of revisions A and B. `make signoff` on its clean checkout (186
minutes) and then `make release` (141 minutes) passed on all eight
configurations (`runs/runs.csv`, rows `clean_signoff_4` and `release_1_1`).
Release 1.0 is commit `b63935e` (900 MHz only). The RTL of revision A is frozen
at commit `3e8c6f1`; revision B's and C's RTL, model and bench are patches in
`eco/`, and the testbench is locked.

| Target | Limit, 900 MHz / 1.0 GHz | A, 900 MHz | B, 900 MHz | A, 1.0 GHz | B, 1.0 GHz | C, 1.0 GHz | D, 1.0 GHz | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Throughput | 64 LUT4 evaluations per cycle | 64 | 64 | 64 | 64 | 64 | 64 | bench `workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | tile 29 / 18, cluster 29 / 19 | tile 30 / 18, cluster 29 / 19 | tile 29 / 18, cluster 29 / 19 | tile 30 / 18, cluster 29 / 19 | tile 30 / 18, cluster 29 / 19 | tile 30 / 19, cluster 29 / 19 | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 97.4% / 96.8% | 97.8% / 97.3% | 97.4% / 96.8% | 97.8% / 97.3% | 97.8% / 97.4% | 99.5% / 98.7% | sign-off coverage |
| Cluster setup slack, SS / TT / FF | 0 | +43.3 / +173.8 / +244.8 ps | +43.3 / +173.8 / +244.8 ps | +37.2 / +118.6 / +154.9 ps | +37.5 / +118.5 / +154.6 ps | B's cluster | B's cluster | cluster sign-off |
| Cluster hold slack, SS / TT / FF | 0 | +31.0 / +17.1 / +6.4 ps | +31.0 / +17.1 / +6.4 ps | +15.5 / +13.3 / +4.3 ps | +16.0 / +13.4 / +4.3 ps | B's cluster | B's cluster | cluster sign-off |
| Cluster cells, synthesized / routed | 44,000 | 20,017 / 25,918 | 20,048 / 25,927 | 20,017 / 28,502 | 20,135 / 28,511 | B's cluster | B's cluster | cluster sign-off |
| Cluster utilization, routed | 60% (own) | 54.0% | 54.1% | 56.5% | 56.5% | B's cluster | B's cluster | own check |
| Cluster clock insertion, SS / TT / FF | 250 ps inside (own) | 246.0 / 192.1 / 164.2 ps | the same | 241.3 / 189.5 / 163.4 ps | the same | B's cluster | B's cluster | own check |
| Cluster clock skew, SS / TT / FF | 50 ps inside (own) | 27.0 / 25.2 / 24.6 ps | the same | 42.7 / 35.7 / 32.7 ps | the same | B's cluster | B's cluster | own check |
| Cluster static drop | 1.0% / 0.6% | 0.39% at 54.3 mW | 0.39% | 0.43% at 60.6 mW | 0.43% | B's cluster | B's cluster | cluster sign-off |
| SRAM input slack with the 10% check derate, hold FF / setup SS, cluster / top | 0 (55 ps of hold) | +11.7 / +223.7 ps, +72.0 / +209.8 ps | +11.7 / +223.7 ps, +75.2 / +209.2 ps | +10.8 / +223.3 ps, +80.1 / +126.3 ps | +10.8 / +223.0 ps, +88.0 / +109.5 ps | B's cluster, +88.1 / +107.9 ps | B's cluster, +88.0 / +105.7 ps | `make sram-slack` |
| SRAM-input hold buffers in the cluster | A's 32 (review G4) | 32 | 32 | 60 | 60 | B's cluster | B's cluster | `make sram-launch` |
| Tile setup slack, func, SS / TT / FF | 0 | +172.3 / +280.7 / +333.8 ps | +102.6 / +281.8 / +336.1 ps | +57.1 / +233.1 / +283.7 ps | +56.6 / +200.6 / +258.9 ps | +48.8 / +199.3 / +257.9 ps | +38.5 / +199.0 / +257.7 ps | tile sign-off |
| Tile hold slack, func, SS / TT / FF | 0 | +45.0 / +25.2 / +12.6 ps | +34.0 / +22.1 / +12.6 ps | +37.1 / +22.5 / +11.6 ps | +37.0 / +22.5 / +11.7 ps | +37.1 / +22.6 / +11.7 ps | +37.1 / +22.6 / +11.7 ps | tile sign-off |
| Tile hold slack, shift, FF | 0 | +9.0 ps | +8.7 ps | +11.6 ps | +11.7 ps | +11.7 ps | +11.7 ps | tile sign-off |
| Flat setup / hold, func, worst corner | 0 | +50.2 ps (SS) / +7.4 ps (FF) | +50.2 ps (SS) / +7.4 ps (FF) | +56.1 ps (SS) / +5.7 ps (FF) | +56.1 ps (SS) / +5.7 ps (FF) | +51.5 ps (SS) / +5.7 ps (FF) | +30.6 ps (SS) / +5.7 ps (FF) | own flat timing |
| Flat setup / hold, shift, worst corner | 0 | +564.4 ps (SS) / +7.4 ps (FF) | +567.7 ps (SS) / +7.4 ps (FF) | +455.4 ps (SS) / +5.7 ps (FF) | +457.3 ps (SS) / +5.7 ps (FF) | +456.5 ps (SS) / +5.7 ps (FF) | +457.2 ps (SS) / +5.7 ps (FF) | own flat timing |
| `clk` insertion from the corner pin, SS / TT / FF | 595 ps | 506.0 / 403.5 / 351.9 ps | 506.1 / 403.5 / 352.0 ps | 507.0 / 404.8 / 354.1 ps | 507.1 / 404.9 / 354.2 ps | 507.1 / 404.9 / 354.2 ps | 507.1 / 404.9 / 354.2 ps | own flat clock check |
| `axi_clk` insertion, SS | 714 ps | 470.0 ps | 470.5 ps | 451.4 ps | 451.7 ps | 451.8 ps | 451.8 ps | own flat clock check |
| Skew across the tile, SS / TT / FF | 100 ps | 53.3 / 55.6 / 59.1 ps | 53.2 / 55.5 / 59.0 ps | 70.9 / 72.1 / 76.1 ps | 71.0 / 72.2 / 76.1 ps | 71.0 / 72.2 / 76.1 ps | 70.9 / 72.1 / 76.1 ps | own flat clock check |
| Skew between cluster clock pins, SS | 30 ps | 17.6 ps | 17.6 ps | 17.8 ps | 17.8 ps | 17.8 ps | 17.8 ps | own flat clock check |
| Tile static drop, VDD / VSS | 2.0% / 2.4% | 1.95% / 1.90% (clusters at 54.3 mW) | 1.95% / 1.90% | 2.17% / 2.12% (clusters at 60.6 mW) | 2.17% / 2.12% | 2.17% / 2.12% | 2.17% / 2.12% | tile sign-off |
| SLVT share, cluster / tile top | 35% | 4.4% / 6.0% | 4.4% / 6.1% | 25.5% / 7.9% | 25.4% / 7.9% | 25.4% / 7.9% | 25.4% / 7.9% | own checks |
| Spare cells, cluster / top | about 1% (own) | none | none | 264 / 266 | 264 / 266 | 264 / 266, 37 of the top's used | 264 / 266, 62 of the top's used (C 37, D 25) | spare inventory |
| Farthest placed cell from an island, cluster / top | about 50 um (own) |  |  | 24.7 / 52.6 um | 24.7 / 52.6 um | 24.7 / 52.6 um | 24.7 / 52.6 um | spare inventory |
| Cells added or moved by the changes | 2% of each level |  | tile 285 added, 33 removed, 0 moved (2% is 372); cluster 9 added, 0 moved (518) |  | tile 274 added, 34 removed, 0 moved (at most 356, 2% of release 1.1's grade base); cluster 9 added, 0 moved (at most 552) | tile 0 added, removed, resized or moved (goals 0), 88 nets rerouted | tile 0 added, removed, resized or moved (goals 0), 62 nets rerouted | sign-off frozen, goals |
| Power, cluster / tile (TT, workload) | none | 54.3 / 251.7 mW | 54.3 / 251.7 mW | 60.6 / 280.9 mW | 60.6 / 280.9 mW | 60.6 / 280.9 mW | 60.6 / 280.9 mW | sign-off power |
| DRC and LVS, both levels | clean | clean; DRC on the deck's windows (cluster 48 of 240, tile 337 of 1,681) | the same | the same | the same | the same | the same | sign-off |
| Outline, pins, macros, chain order | A's |  | the same | equal to A's | the same | the same, base layers too | the same, base layers too | own drop-in check, sign-off frozen |
| Channels between clusters | 12 um | 11.98 um vertical, 7.56 um horizontal | the same | the same | the same | the same | the same | tile floorplan check |

Figures of the 900 MHz grade's revision A come from release 1.0's clean run
(`runs/runs.csv`, row `clean_signoff_3`), those of revision B at 900 MHz from
release 1.1's (`clean_signoff_4`); both still hold, since those layouts
rebuild identical. The 1.0 GHz grade's come from the clean run of `a7f2812`
(`runs/runs.csv`, row `clean_signoff_5`), and the spare cells' runs, revision
C's change and the grade's figures before and after the spares are in
`runs/spares.rst`. Revision D's column comes from the sign-off of `736edc7`
on the working build (`runs/runs.csv`, row `signoff_7`). That build rebuilt
revisions A, B and C of both grades identical by checksum to release 1.2, and
the sign-off command passed them again with the SRAM's check derate without
moving any recorded figure, so their columns stand. The SRAM input slack row
comes from `make sram-slack` on the same build, on the flow's own extraction;
the derate takes 5 ps from every one of those slacks.

Closed: all ten configurations at SIGNOFF PASS on the working build of
`736edc7`, with the SRAM's setup and hold checks derated, each run on its own
with its record renewed (only revision D's figures moved); all ten at SIGNOFF
PASS in one clean `make signoff` of `2aa9e85`, before revision D's mend and
the derate; all nine of release 1.2 at SIGNOFF PASS in one clean `make
signoff` of `a7f2812` and under the release bars of `make release` on the
same build; the release checksum comparison passing on both grades; every
own check of both grades passing (drop-in, scan shift through every chain,
flat timing and clocks, SLVT share, utilization, the cluster's clock tree,
reset, the spare inventory on all six layouts, the SRAM input slack) with
each check's failure demonstration; the five changes of the grade (cluster
B, tile B1, tile B, tile C, tile D) proved equal to their patched RTL by the
equivalence checker; revisions C and D made with no cell added, removed,
moved or resized (sign-off's frozen check with base layers); revision D's own
checks, its reset sweep and its pulse-train test, with revision C's listed
misses under it; the hand-off of `a`, `b`, `a_1g`, `b_1g`, `c_1g` and `d_1g`.
`signoff/pending` is empty.

Open items:

* The top carries 266 spare cells, 1.4% of its cells against the plan's
  about 1%: the distance rule needs 14 islands over the band, the column,
  the clock hub and the north clusters' ports, and revision C needed five
  packed by the debug registers. The farthest placed cell of the top stands
  52.6 um from an island, against the plan's about 50 um.
* In the cluster the spare flops join the ungated root after the tree is
  built, each island's pair behind a buffer of its own, not as sinks of the
  tree builder: as sinks they took the insertion to 256.0 ps against 250
  (design review H1 and H3, `runs/spares.rst`).
* The grade's tile setup margin fell from +105.3 to +57.1 ps with the spares,
  on the clusters' result copies into the network. Traced on one path
  (`runs/spares.rst`, Tracing the tile's setup loss): 104 ps lie in the
  broadcast net's buffers, which now detour round the five islands packed by
  the control registers, and 23 ps in the cluster's clock to output; no
  run without the packed islands was made, and nothing was changed.
  Revision C's tile reads +48.8 ps at SS, its worst path the AXI request
  through the register decode into `breakpoint`; revision D's +38.5 ps, its
  worst path from the spare flop that holds aborted and the later reset
  stages through the slave's copy of the decode term into the same decode.
* A clean `make signoff` of `736edc7` and `make release` on its build have
  not run; release 1.3 waits for both. The sign-off of `736edc7` ran on the
  working build, with the sign-off command on each configuration in turn and
  the own checks, proofs and checksum comparison of `make signoff` run as
  their make targets beside it (`runs/revision_d.rst`, Sign-off of D10).
* The layouts of releases 1.0 to 1.2 were closed before the SRAM's setup and
  hold checks took their 10% derate, and their stages still read the
  constraints without it, so that they rebuild as released. They pass with
  the derate by the margins in the table (worst SRAM input hold +10.8 ps at
  FF, in the grade's cluster), and no layout was changed for it.
* Revision D's test `reset_pulse_train` takes a window write that met the
  first pulse as landed or not, as the interface allows, so the word read
  back cannot tell a write repeated after the resets from one that landed
  before them; only the SLVERR response tells them apart.
* Revisions A, B and C keep their fault around a short `rst_n` pulse, now an
  erratum (below). On revision C the bench's test `advance_short_reset` fails
  and stays out of its sign-off list as a listed miss, and revision C misses
  177 cases of revision D's reset sweep, all within the erratum
  (`runs/revision_c_reset_misses.txt`, required by `make c-reset-misses`).
  Revision D passes both.
* DRC reads the windows that the sign-off command draws: 48 of 240 at the
  cluster and 337 of 1,681 at the tile, in every configuration. No other draw
  was run.
* Power and static drop rest on the SRAM's power, which the specification sets
  (4.0 mW at 900 MHz, 4.44 mW in the grade), and on its typical-only timing
  view, so the command marks them as estimates.
* SRAM input hold in the grade (review G4): hold repair puts 60 buffers on
  SRAM inputs, against A's 32 (release 1.1: 86).
* The grade's skews are larger than A's and inside their limits: 42.7 ps in
  the cluster at SS (50; A: 27.0) and 76.1 ps across the tile at FF (100; A:
  59.1), where the top's spare flops are the earliest sinks.
* Mutants that survive, all in revision A's logic: at the tile, the
  sequencer's reset term in the cycle-start count and the window engine's
  data capture condition are not observable at the ports, and the AXI reset
  of `axi_awready` needs a master that holds its valid signals through the
  reset; at the cluster, a constant bit of the lane select for lane index 16
  (no program selects a lane above 11) and the instruction bank's capture
  stuck at 1.
* A miss of the bench, kept runnable: in the four-state simulator, the
  bench's first order, with the shortest core resets right after the run
  through rows that were never loaded, fails because `link_out` is unknown in
  bits that the reference model calls known. The model's LUT4 is exact when
  an unknown operand does not change the result, while the simulator's
  `truth_table[operands]` is not; with the model's LUT made as pessimistic,
  the same run passes. `make check-xprop` (part of `make checks`) requires
  both outcomes.
* The tile's equivalence proofs of revisions B and C use the checker's mode
  settled, and the proofs' netlists leave out the unused spare cells (for
  which the checker finds no partner) and give revision C's ADVANCE flop its
  register's name; the sign-off command's own equiv and rtl checks read the
  whole netlists and pass.
* The kit has no antenna rules, so the antenna check does not apply.

### Cells

As placed, release 1.0's tile holds 122,174 standard cells besides taps, fill
and decap: four routed clusters of 25,918 and a routed top of 18,502
(sign-off's placed cells). The grade with its spare cells holds 132,770: four
clusters of 28,502 and a top of 18,762 (release 1.1: 128,377). The
requirements estimate about 102,000, so the layouts carry 20% and 30% more.
The top's synthesized netlist has 9,849 cells (and its 4 clusters and 5
SRAMs); `make cell-kinds` counts the routed top by kind:

| Top cells, routed | A, 900 MHz | A, 1.0 GHz, release 1.1 | A, 1.0 GHz, with spares |
| --- | --- | --- | --- |
| Synthesized cells that keep their synthesis names | 9,473 | 9,803 | 9,702 |
| Slew, load and wire-length buffers of the repairs | 5,177 | 4,760 | 5,139 |
| Setup repair's buffers and rebuilt cells | 3,114 | 2,531 | 2,714 |
| Hold buffers | 452 | 442 | 618 |
| Port buffers | 158 | 158 | 158 |
| Clock trunk, taps and tree | 128 | 143 | 165 |
| Spare cells | | | 266 |
| All but taps, fill and decap | 18,502 | 17,837 | 18,762 |
| Taps / fill and decap, not counted | 7,896 / 166,889 | 7,896 / 166,875 | 7,896 / 167,150 |

Most of the top's extra cells buffer the long nets of the band and the network
across the 400 um tile. In each cluster the repairs add hold buffers (1,336 in
A, 1,374 in release 1.1's grade, 1,399 with the spares), setup repair's cells
(4,170, 6,018 and 6,754) and the clock tree (612, 660 and 661) to the 20,017
synthesized cells, of which 19,512, 19,313 and 19,107 keep their synthesis
names; the grade's cluster also holds its 264 spare cells.

## Erratum of revisions A, B and C

In revisions A, B and C the AXI slave and the access engine see a core reset
only when the staged `core_reset` arrives, three edges after the synchronizer
first samples `rst_n` low (edge X). The slave can accept an access at X + 1
to X + 3, and the engine serves one accepted at X + 1 or X + 2 before the
reset has reached the registers. With these revisions:

* hold `rst_n` low for at least 4 core cycles, or present no access until two
  edges after the synchronizer samples `rst_n` high (edge R + 2) have passed;
* treat as void the response to any access in flight within two `axi_clk`
  cycles of `rst_n` falling.

The tile interface document (Revision D, Erratum of revisions A, B and C)
derives both parts from the reset staging; revision C's runs of revision D's
sweep show them. Revision D gives every such access a defined outcome and
needs neither.

## Spare cells

The 1.0 GHz grade carries spare cells at both levels for changes made in
metal alone; the 900 MHz grade carries none. An island holds two scan flops,
two inverters, a strong buffer, NAND2, AND2, AOI22, NOR2, OR2, XOR2 and OAI22,
with a tie-high and a tie-low cell, all RVT, every input tied and every output
but the flops' open. The flops are scan chain links on the ungated core clock.

| Level | Islands | Spare cells | Farthest placed cell from an island |
| --- | --- | --- | --- |
| Cluster | 12 over the processor block, 8 without flops in the pin channels | 264 (0.9%) | 24.7 um |
| Top | 9 over the band, 5 around the sequencer and control registers, 2 in the column, 1 by the clock hub, 2 by the north clusters' ports | 266 (1.4%) | see the spare inventory |

Revision C uses one spare flop and 36 spare gates of six top islands.
Revision D uses four spare flops and 21 spare gates of eight top islands,
leaving 204 of the top's 266. `make GRADE=1g spare-inventory CHECK_B=1
CHECK_C=1 CHECK_D=1` reports every spare by kind and island, its ties, the
spare flops' clocks and the distances, and on revisions C and D the spares
used and left; `doc/images/tile_c_1g_spares.png` and
`doc/images/tile_d_1g_spares.png` show the top's spares (red) and those each
revision uses (green).

![Spare cells of the grade's top](doc/images/tile_c_1g_spares.png)

Release 1.2's five islands by the sequencer and the control registers were
added and packed after revision C's first change runs, with the base rebuilt
between them, so revision C was fitted to its base. Revision D is the first
change made on a base that was not rebuilt for it. It shows that the spares as
placed serve, at a cost: revision C had taken the AND2 and NAND2 gates of the
packed islands, so revision D built its logic from AOI22 gates with paired
inputs, OR2, NOR2 and inverters there, and took the gates of aborted's next
state and those that feed only spare flops from islands 55 to 80 um away,
where the core reset crosses one of them. The slave, which had no island within 20
um, took the island 30 um from the reset synchronizer. What bound was not the
distance but the request decode, which reads aborted late in a long chain: the
decode now reads aborted and the later reset stages from spare flops a cycle
ahead (`runs/revision_d.rst`).

![Spare cells used by revision D](doc/images/tile_d_1g_spares.png)

## Hand-off

`make handoff` collects both revisions' views of both grades in
`build/handoff/a`, `build/handoff/b` (900 MHz), `build/handoff/a_1g` and
`build/handoff/b_1g` (1.0 GHz), and revisions C's and D's in
`build/handoff/c_1g` and `build/handoff/d_1g` (each changed tile with revision
B's cluster views), each with a `SHA256SUMS` file: the cluster's
and the tile's GDS, netlists, SPEF at SS, TT and FF (the kit has one set of
extraction rules, so they hold the same values), LEF abstracts, Liberty at SS,
TT and FF, the constraints of the functional and the scan shift mode, and the
pin order (`*.pins.csv`: each pin's direction, edge, layer and position, read
from the layout). The grade's abstracts and pin orders equal revision A's.
`doc/integration.rst` describes each view, what differs between the revisions
and grades, and what the chip must provide.
## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off function checks with coverage and mutants, revision D's bench and revision C's listed misses under it, the cluster through placement with equivalence and floorplan checks, the early constraint runs of both levels of both grades on their placed layouts, the reset and scan checks |
| `make signoff` | Both grades of both revisions and revisions C and D from RTL to GDS, the changes' proofs, the comparison with release 1.2's checksums, the sign-off command on all ten configurations, the own checks and the hand-off; `RECORD_CONFIGS="NAME ..."` renews those configurations' recorded figures |
| `make release` | The sign-off command's release bars on all ten configurations, after `make signoff` |
| `make handoff` | Both revisions' hand-off views of both grades |
| `make cluster-routed cluster-views` | The cluster to GDS and its views |
| `make tile-routed tile-views` | The tile to GDS and its views |
| `make rev-b-sources` | Revision B's RTL, model and bench: the sources with the patches of `eco/` applied, in `build/rev_b1` (change 1) and `build/rev_b` (both) |
| `make cluster-b tile-b` | Revision B's layouts from the routed base, with their views |
| `make eco-equivalence` | Each change's netlist proved equal to its patched RTL |
| `make b-own-checks` | The own checks on revision B |
| `make rev-c-sources`, `make GRADE=1g tile-c` | Revision C's sources in `build/rev_c`, and its tile from revision B's routed grade tile |
| `make GRADE=1g c-own-checks` | The own checks on revision C, with the change's paths before and after (`change-paths`) |
| `make rev-d-sources`, `make GRADE=1g tile-d` | Revision D's sources in `build/rev_d`, and its tile from revision C's routed grade tile |
| `make GRADE=1g d-own-checks` | The own checks on revision D, with the change's paths before and after (`d-change-paths`) |
| `make c-reset-misses c-reset-misses-bad` | Revision C under revision D's reset sweep: its misses against the list in `runs/`, `advance_short_reset` failing on it, and the check failing on a shortened list |
| `make release-checksums release-checksums-bad` | The grade's released layouts (netlist, DEF, SPEF) against release 1.2's checksums, and the comparison failing on one changed byte |
| `make GRADE=1g spare-inventory spare-inventory-bad` | The spare inventory of the grade's layouts (`CHECK_B=1`, `CHECK_C=1` add revisions B and C), and its failure on damaged inputs |
| `make GRADE=1g frozen-except` | Revision B's frozen exceptions renewed from its change report (`frozen-except-check` compares) |
| `make loop-paths` | The cluster's forwarding loop and the cancel's paths in both revisions |
| `make checks` | Reset and scan shift simulations, with their failure demonstrations, and the bench's listed four-state miss |
| `make GRADE=1g ...` | Any of the above for the 1.0 GHz grade, in its own folders (`build/cluster_1g`, `build/tile_1g`, `build/cluster_b_1g`, `build/tile_b_1g`) |
| `make GRADE=1g grade-checks` | The grade's drop-in check (LEF and pin order equal to A's, and its failure on a moved pin) and the scan shift through its cluster chains |
| `make path-classes STAGE=6_place` (or `final`) | Worst setup slack at SS by class of path, on each level and flat |
| `make sram-slack sram-slack-bad` | Worst slack into the SRAM inputs of every routed layout, hold at FF and setup at SS with the SRAM's 10% check derate, and the check failing with those inputs untimed |
| `make sram-launch`, `make eco-paths`, `make cell-kinds` | The SRAM inputs' launch registers and hold buffers; revision B's lengthened paths on base and B; cells by kind |
| `make path-trace-tile TO=pin THROUGH=pin` (and `path-trace-cluster`) | One setup path at SS with each cell's placement, on the level's layout or on another build's (`TRACE_TILE`, `TRACE_CLUSTER`) |

The build writes to `build/`, which you may point at a cache folder with a
link. The tools the flow needs, their versions and the step each runs are
listed in `tools/README.rst`. Sign-off is the installed `signoff` command
(version 1.6d), configured in `signoff/` (`cluster`, `tile`, `cluster_b`,
`tile_b` and the grade's `cluster_1g`, `tile_1g`, `cluster_b_1g`,
`tile_b_1g`, `tile_c_1g`, `tile_d_1g`); only its SIGNOFF PASS counts as signed
off.

## Documents

* `doc/specification.rst`: the implementation plan, with sizing, floorplan,
  clocking, budgets and the four revisions' implementation.
* `doc/interface.rst`: ports, registers, address map and timing of the four
  revisions, written to verify from, with the erratum of revisions A, B and C.
* `doc/integration.rst`: the hand-off views and what the chip provides.
* `doc/design_review.rst`: the faults found in the plan, in the revision's
  plan, in the speed grade's plan, in the plan of the spare cells and
  revision C and in revision D's, and the test or run that covers each.
* `runs/`: the table of runs (`runs.csv`), the recorded sign-off figures
  (`signoff.csv`) and a record of each run that decided something; the
  grade's closure is in `runs/grade_1g.rst`, the spare cells and revision C
  in `runs/spares.rst`, revision D in `runs/revision_d.rst`, and release
  1.2's checksums in `runs/release_1_2.sha256`.
