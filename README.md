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
grade's revision B in metal alone, from those spare cells. The 900 MHz grade
carries no spare cells, so no metal-only change can be made on it.

![Routed tile](doc/images/tile.png)

The routed tile of revision A, drawn by `make tile-picture-readme`
(`flow/common/picture.tcl`) with the power mesh hidden.

## Status

**Release 1.1** is commit `704c1c7`: release 1.0's 900 MHz grade and the
1.0 GHz grade of both revisions, with their flow, constraints and sign-off
configurations. `make signoff` passed on a clean checkout of it as below, and
`make release`, the sign-off command's release bars, then passed on all eight
configurations of the same build in 141 minutes (`runs/runs.csv`, row
`release_1_1`; the lines are in `runs/grade_1g.rst`, section Release bars).
The commits after it change documents and records, the comments of one
constraint file, and add the measuring script `scripts/port_budgets.tcl`.

`make signoff` from a clean checkout of commit `704c1c7` built both grades of
both revisions from RTL to GDS, proved each engineering change equal to its
patched RTL in each grade, ran the sign-off command on all eight configurations
and ran every own check, in 186 minutes. All eight configurations ended SIGNOFF
PASS (`cluster` 29 checks, `tile` 30, `cluster_b` 29 with its record renewed,
`tile_b` 30 with its record renewed, `cluster_1g` 29, `tile_1g` 30,
`cluster_b_1g` 30, `tile_b_1g` 31), every own check passed, and
`signoff/pending` is empty. The run renewed revision B's recorded figures at
900 MHz (`RECORD_CONFIGS="cluster_b tile_b"`); the grade's had been recorded by
a run of each configuration with `--record` before it. The RTL of revision A is
frozen at commit `3e8c6f1`; revision B's RTL, model and bench are patches in
`eco/`, and the testbench is locked.

Release 1.0 is commit `b63935e` (900 MHz only). Since then the change scripts
of revision B spread the new registers over the nearest clock leaves and size
the change's cells for setup, which moved revision B at 900 MHz: its tile now
reads +102.6 ps of setup slack at SS (release 1.0: +40.9 ps) and adds 285 cells
(release 1.0: 270). Its figures were renewed in `runs/signoff.csv`. Revision A
at 900 MHz rebuilds bit for bit as released and keeps its recorded figures.

| Target | Limit, 900 MHz / 1.0 GHz | A, 900 MHz | B, 900 MHz | A, 1.0 GHz | B, 1.0 GHz | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Throughput | 64 LUT4 evaluations per cycle | 64 | 64 | 64 | 64 | bench `workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | tile 29 / 18, cluster 29 / 19 | tile 30 / 18, cluster 29 / 19 | tile 29 / 18, cluster 29 / 19 | tile 30 / 18, cluster 29 / 19 | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 97.4% / 96.8% | 97.8% / 97.3% | 97.4% / 96.8% | 97.8% / 97.3% | sign-off coverage |
| Cluster setup slack, SS / TT / FF | 0 | +43.3 / +173.8 / +244.8 ps | +43.3 / +173.8 / +244.8 ps | +37.1 / +115.9 / +157.4 ps | +37.1 / +115.9 / +157.4 ps | cluster sign-off |
| Cluster hold slack, SS / TT / FF | 0 | +31.0 / +17.1 / +6.4 ps | +31.0 / +17.1 / +6.4 ps | +29.2 / +18.4 / +5.7 ps | +29.2 / +18.4 / +5.7 ps | cluster sign-off |
| Cluster cells, synthesized / routed | 44,000 | 20,017 / 25,918 | 20,048 / 25,927 | 20,017 / 27,635 | 20,135 / 27,645 | cluster sign-off |
| Cluster utilization, routed | 60% (own) | 54.0% | 54.1% | 55.6% | 55.7% | own check |
| Cluster clock insertion, SS / TT / FF | 250 ps inside (own) | 246.0 / 192.1 / 164.2 ps | the same | 247.2 / 192.8 / 165.0 ps | the same | own check |
| Cluster clock skew, SS / TT / FF | 50 ps inside (own) | 27.0 / 25.2 / 24.6 ps | the same | 43.3 / 36.0 / 34.9 ps | 43.2 / 36.0 / 34.9 ps | own check |
| Cluster static drop | 1.0% / 0.6% | 0.39% at 54.3 mW | 0.39% | 0.43% at 60.4 mW | 0.43% | cluster sign-off |
| SRAM-input hold buffers in the cluster | A's 32 (review G4) | 32 | 32 | 86 | 86 | `make sram-launch` |
| Tile setup slack, func, SS / TT / FF | 0 | +172.3 / +280.7 / +333.8 ps | +102.6 / +281.8 / +336.1 ps | +105.3 / +229.1 / +278.2 ps | +105.0 / +240.5 / +291.8 ps | tile sign-off |
| Tile hold slack, func, SS / TT / FF | 0 | +45.0 / +25.2 / +12.6 ps | +34.0 / +22.1 / +12.6 ps | +48.2 / +26.9 / +12.5 ps | +40.8 / +21.1 / +8.9 ps | tile sign-off |
| Tile hold slack, shift, FF | 0 | +9.0 ps | +8.7 ps | +8.5 ps | +7.3 ps | tile sign-off |
| Flat setup / hold, func, worst corner | 0 | +50.2 ps (SS) / +7.4 ps (FF) | +50.2 ps (SS) / +7.4 ps (FF) | +55.9 ps (SS) / +6.9 ps (FF) | +55.9 ps (SS) / +6.9 ps (FF) | own flat timing |
| Flat setup / hold, shift, worst corner | 0 | +564.4 ps (SS) / +7.4 ps (FF) | +567.7 ps (SS) / +7.4 ps (FF) | +452.7 ps (SS) / +6.9 ps (FF) | +452.0 ps (SS) / +6.9 ps (FF) | own flat timing |
| `clk` insertion from the corner pin, SS / TT / FF | 595 ps | 506.0 / 403.5 / 351.9 ps | 506.1 / 403.5 / 352.0 ps | 512.2 / 410.2 / 358.3 ps | 512.2 / 410.2 / 358.3 ps | own flat clock check |
| `axi_clk` insertion, SS | 714 ps | 470.0 ps | 470.5 ps | 469.2 ps | 470.0 ps | own flat clock check |
| Skew across the tile, SS / TT / FF | 100 ps | 53.3 / 55.6 / 59.1 ps | 53.2 / 55.5 / 59.0 ps | 69.4 / 71.8 / 75.3 ps | 67.7 / 69.4 / 72.5 ps | own flat clock check |
| Skew between cluster clock pins, SS | 30 ps | 17.6 ps | 17.6 ps | 17.4 ps | 17.4 ps | own flat clock check |
| Tile static drop, VDD / VSS | 2.0% / 2.4% | 1.95% / 1.90% (clusters at 54.3 mW) | 1.95% / 1.90% | 2.17% / 2.11% (clusters at 60.4 mW) | 2.17% / 2.11% | tile sign-off |
| SLVT share, cluster / tile top | 35% | 4.4% / 6.0% | 4.4% / 6.1% | 28.5% / 8.3% | 28.4% / 8.3% | own checks |
| Cells added or moved by the changes | 2% of each level | | tile 285 added, 33 removed, 0 moved (2% is 372); cluster 9 added, 0 moved (518) | | tile 266 added, 33 removed, 0 moved (2% of the grade's base is 356); cluster 10 added, 0 moved (552) | sign-off frozen, goals |
| Power, cluster / tile (TT, workload) | none | 54.3 / 251.7 mW | 54.3 / 251.7 mW | 60.4 / 279.8 mW | 60.4 / 279.9 mW | sign-off power |
| DRC and LVS, both levels | clean | clean; DRC on the deck's windows (cluster 48 of 240, tile 337 of 1,681) | the same | the same | the same | sign-off |
| Outline, pins, macros, chain order | A's | | the same | equal to A's | the same | own drop-in check, sign-off frozen |
| Channels between clusters | 12 um | 11.98 um vertical, 7.56 um horizontal | the same | the same | the same | tile floorplan check |

Figures of the 900 MHz grade's revision A come from release 1.0's clean run
(`runs/runs.csv`, row `clean_signoff_3`; A rebuilds bit for bit and its
recorded figures in `runs/signoff.csv` still hold). Those of revision B at
900 MHz and of the 1.0 GHz grade come from the clean run of `704c1c7`
(`runs/runs.csv`, row `clean_signoff_4`). The grade's own checks and closure
are in `runs/grade_1g.rst`, which names each run.

Closed: all eight configurations at SIGNOFF PASS in one clean `make signoff`
and under the release bars of `make release` on the same build, every own
check passing on both grades, each change proved equal to its patched
RTL in both grades by the equivalence checker, the drop-in check of the grade,
and the hand-off of both revisions of both grades built (`build/handoff/a`,
`b`, `a_1g`, `b_1g`). `signoff/pending` is empty.

Open items:

* DRC reads the windows that the sign-off command draws: 48 of 240 at the
  cluster and 337 of 1,681 at the tile, in every configuration. No other draw
  was run.
* Power and static drop rest on the SRAM's power, which the specification sets
  (4.0 mW at 900 MHz, 4.44 mW in the grade), and on its typical-only timing
  view, so the command marks them as estimates.
* SRAM input hold in the grade (review G4): the launching registers are on
  RVT and their clock at FF comes no earlier than in A (earliest 122.3 ps,
  mean 131.2 ps; A: 122.2 and 128.7), but hold repair put 86 buffers on SRAM
  inputs, against A's 32. 87 of the cells between those registers and the
  SRAMs are SLVT (A: 9), nearly all inverters on the instruction registers'
  outputs that the decode's setup also needs.
* The grade's skews are larger than A's and inside their limits: 43.3 ps in
  the cluster at SS (50; A: 27.0) and 75.3 ps across the tile at FF (100; A:
  59.1). The cluster's tree came out with 38.0 ps at 1.0 ns before any change
  of the grade (run 1), and the buffers that delay the SRAM launching
  registers' leaves add to it.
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
* The tile's equivalence proofs of revision B use the checker's mode settled,
  since mode replace gave no answer on the registers behind the AXI clock
  divider; the sign-off command's own equiv and rtl checks pass on both
  levels of both grades.
* The kit has no antenna rules, so the antenna check does not apply.

### Cells

As placed, release 1.0's tile holds 122,174 standard cells besides taps, fill
and decap: four routed clusters of 25,918 and a routed top of 18,502
(sign-off's placed cells). The grade's holds 128,377: four of 27,635 and a top
of 17,837. The requirements estimate about 102,000, so the layouts carry 20%
and 26% more. The top's synthesized netlist has 9,849 cells (and its 4 clusters
and 5 SRAMs); `make cell-kinds` counts the routed top by kind:

| Top cells, routed | A, 900 MHz | A, 1.0 GHz |
| --- | --- | --- |
| Synthesized cells that keep their synthesis names | 9,473 | 9,803 |
| Slew, load and wire-length buffers of the repairs | 5,177 | 4,760 |
| Setup repair's buffers and rebuilt cells | 3,114 | 2,531 |
| Hold buffers | 452 | 442 |
| Port buffers | 158 | 158 |
| Clock trunk, taps and tree | 128 | 143 |
| All but taps, fill and decap | 18,502 | 17,837 |
| Taps / fill and decap, not counted | 7,896 / 166,889 | 7,896 / 166,875 |

Most of the top's extra cells buffer the long nets of the band and the network
across the 400 um tile. In each cluster the repairs add hold buffers (1,336 in
A, 1,374 in the grade), setup repair's cells (4,170 and 6,018) and the clock
tree (612 and 660) to the 20,017 synthesized cells, of which 19,512 and 19,313
keep their synthesis names.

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
`make GRADE=1g spare-inventory CHECK_B=1 CHECK_C=1` reports every spare by kind
and island, its ties, the spare flops' clocks and the distances, and on
revision C the spares used and left; `doc/images/tile_c_1g_spares.png` shows
the top's spares (red) and those revision C uses (green).

![Spare cells of the grade's top](doc/images/tile_c_1g_spares.png)

## Hand-off

`make handoff` collects both revisions' views of both grades in
`build/handoff/a`, `build/handoff/b` (900 MHz), `build/handoff/a_1g` and
`build/handoff/b_1g` (1.0 GHz), and revision C's in `build/handoff/c_1g`
(the changed tile with revision B's cluster views), each with a `SHA256SUMS`
file: the cluster's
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
| `make ci` | The test command: sign-off function checks with coverage and mutants, the cluster through placement with equivalence and floorplan checks, the early constraint runs of both levels of both grades on their placed layouts, the reset and scan checks |
| `make signoff` | Both grades of both revisions and revision C from RTL to GDS, the changes' proofs, the sign-off command on all nine configurations, the own checks and the hand-off; `RECORD_CONFIGS="NAME ..."` renews those configurations' recorded figures |
| `make release` | The sign-off command's release bars on all nine configurations, after `make signoff` |
| `make handoff` | Both revisions' hand-off views of both grades |
| `make cluster-routed cluster-views` | The cluster to GDS and its views |
| `make tile-routed tile-views` | The tile to GDS and its views |
| `make rev-b-sources` | Revision B's RTL, model and bench: the sources with the patches of `eco/` applied, in `build/rev_b1` (change 1) and `build/rev_b` (both) |
| `make cluster-b tile-b` | Revision B's layouts from the routed base, with their views |
| `make eco-equivalence` | Each change's netlist proved equal to its patched RTL |
| `make b-own-checks` | The own checks on revision B |
| `make rev-c-sources`, `make GRADE=1g tile-c` | Revision C's sources in `build/rev_c`, and its tile from revision B's routed grade tile |
| `make GRADE=1g c-own-checks` | The own checks on revision C, with the change's paths before and after (`change-paths`) |
| `make GRADE=1g spare-inventory spare-inventory-bad` | The spare inventory of the grade's layouts (`CHECK_B=1`, `CHECK_C=1` add revisions B and C), and its failure on damaged inputs |
| `make GRADE=1g frozen-except` | Revision B's frozen exceptions renewed from its change report (`frozen-except-check` compares) |
| `make loop-paths` | The cluster's forwarding loop and the cancel's paths in both revisions |
| `make checks` | Reset and scan shift simulations, with their failure demonstrations, and the bench's listed four-state miss |
| `make GRADE=1g ...` | Any of the above for the 1.0 GHz grade, in its own folders (`build/cluster_1g`, `build/tile_1g`, `build/cluster_b_1g`, `build/tile_b_1g`) |
| `make GRADE=1g grade-checks` | The grade's drop-in check (LEF and pin order equal to A's, and its failure on a moved pin) and the scan shift through its cluster chains |
| `make path-classes STAGE=6_place` (or `final`) | Worst setup slack at SS by class of path, on each level and flat |
| `make sram-launch`, `make eco-paths`, `make cell-kinds` | The SRAM inputs' launch registers and hold buffers; revision B's lengthened paths on base and B; cells by kind |

The build writes to `build/`, which you may point at a cache folder with a
link. The tools the flow needs, their versions and the step each runs are
listed in `tools/README.rst`. Sign-off is the installed `signoff` command
(version 1.6d), configured in `signoff/` (`cluster`, `tile`, `cluster_b`,
`tile_b` and the grade's `cluster_1g`, `tile_1g`, `cluster_b_1g`,
`tile_b_1g`, `tile_c_1g`); only its SIGNOFF PASS counts as signed off.

## Documents

* `doc/specification.rst`: the implementation plan, with sizing, floorplan,
  clocking, budgets and the three revisions' implementation.
* `doc/interface.rst`: ports, registers, address map and timing of the three
  revisions, written to verify from.
* `doc/integration.rst`: the hand-off views and what the chip provides.
* `doc/design_review.rst`: the faults found in the plan, in the revision's
  plan, in the speed grade's plan and in the plan of the spare cells and
  revision C, and the test or run that covers each.
* `runs/`: the table of runs (`runs.csv`), the recorded sign-off figures
  (`signoff.csv`) and a record of each run that decided something; the
  grade's closure is in `runs/grade_1g.rst`, the spare cells and revision C
  in `runs/spares.rst`.
