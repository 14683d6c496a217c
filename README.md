# Emulation processor tile

The tile is the compute unit of a 64-tile emulation processor chip in ASAP7 at
900 MHz. Four hardened clusters each hold 16 LUT4 processors with their value
stacks, operand crossbar and eight instruction SRAMs. The top level holds the
network with its five schedule SRAMs, the links to the neighbouring tiles, the
step sequencer and an AXI4-Lite port for registers and program load. The tile
performs 64 LUT4 evaluations per cycle, and an emulated design cycle takes up
to 256 cycles.

Two revisions ship. Revision A is the base tile. Revision B adds a breakpoint
that stops the tile after any step of an emulated cycle and resumes it with no
step lost or repeated, and a sticky stop flag with the stopped step number.
Revision B is made by two engineering changes on A's routed layouts, so both
share the outline, pins, macros and power grid.

![Routed tile](doc/images/tile.png)

The routed tile of revision A, drawn by `make tile-picture-readme`
(`flow/common/picture.tcl`) with the power mesh hidden.

## Status

**Release 1.0** is commit `b63935e`: the design, flow and sign-off
configurations of both revisions, signed off as below; the commits after it
change only documents and records. On that build, `make release` ran the
sign-off command's release bars on all four configurations, and each ended
SIGNOFF PASS (70 minutes).

`make signoff` from a clean checkout of commit `b63935e` built both revisions
from RTL to GDS, proved each engineering change equal to its patched RTL, ran
the sign-off command on all four configurations and ran every own check, in 86
minutes. All four configurations ended SIGNOFF PASS (`cluster` 29 checks,
`tile` 30, `cluster_b` 30, `tile_b` 31), and every own check passed. The RTL
of revision A is frozen at commit `3e8c6f1`; revision B's RTL, model and bench
are patches in `eco/`.

| Target | Limit | Revision A | Revision B | Source |
| --- | --- | --- | --- | --- |
| Throughput | 64 LUT4 evaluations per cycle | 64 | 64 | bench `workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | tile 29 / 18, cluster 29 / 19 | tile 30 / 18, cluster 29 / 19 | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 97.4% / 96.8% | 97.8% / 97.3% | sign-off coverage |
| Cluster setup slack, SS / TT / FF | 0 | +43.3 / +173.8 / +244.8 ps | +43.3 / +173.8 / +244.8 ps | cluster sign-off |
| Cluster hold slack, SS / TT / FF | 0 | +31.0 / +17.1 / +6.4 ps | +31.0 / +17.1 / +6.4 ps | cluster sign-off |
| Cluster cells | 44,000 | 20,017 synthesized, 25,918 routed | 20,048 synthesized, 25,927 routed | cluster sign-off |
| Cluster utilization | 46% at start | 46.8% at start, 54.0% routed | 54.1% routed | own check |
| Cluster clock insertion, SS / TT / FF | 250 ps inside the cluster | 246.0 / 192.1 / 164.2 ps | 246.1 / 192.1 / 164.2 ps | own check |
| Cluster clock skew, SS / TT / FF | 50 ps inside the cluster | 27.0 / 25.2 / 24.6 ps | 27.0 / 25.2 / 24.6 ps | own check |
| Cluster static IR drop | 1.0% | 0.39% at 54.3 mW | 0.39% | cluster sign-off |
| Tile setup slack, func, SS / TT / FF | 0 | +172.3 / +280.7 / +333.8 ps | +40.9 / +295.4 / +347.9 ps | tile sign-off |
| Tile hold slack, func, SS / TT / FF | 0 | +45.0 / +25.2 / +12.6 ps | +31.8 / +18.8 / +9.8 ps | tile sign-off |
| Tile hold slack, shift, FF | 0 | +9.0 ps | +8.7 ps | tile sign-off |
| Flat setup / hold, func, worst corner | 0 | +50.2 ps (SS) / +7.4 ps (FF) | +32.6 ps (SS) / +7.4 ps (FF) | own flat timing |
| Flat setup / hold, shift, worst corner | 0 | +564.4 ps (SS) / +7.4 ps (FF) | +563.6 ps (SS) / +7.4 ps (FF) | own flat timing |
| `clk` insertion from the corner pin, SS / TT / FF | 595 ps | 506.0 / 403.5 / 351.9 ps | 506.1 / 403.5 / 352.0 ps | own flat clock check |
| `axi_clk` insertion, SS | 714 ps | 470.0 ps | 470.3 ps | own flat clock check |
| Skew across the tile, SS / TT / FF | 100 ps | 53.3 / 55.6 / 59.1 ps | 53.1 / 55.5 / 59.0 ps | own flat clock check |
| Skew between cluster clock pins | 30 ps | 17.6 ps | 17.6 ps | own flat clock check |
| Tile static IR drop, clusters at 54.3 mW each | 2.0% | 1.95% VDD, 1.90% VSS | 1.95% VDD, 1.90% VSS | tile sign-off |
| SLVT share, cluster / tile top | 35% | 4.4% / 6.0% | 4.4% / 6.0% | own checks |
| Cells added or moved by the changes | 2% of each level | | tile 270 added, 33 removed, 0 moved (2% is 372); cluster 9 added, 0 moved (518) | sign-off frozen, goals |
| Tile power | none | 251.7 mW | 251.7 mW | tile sign-off |
| DRC and LVS, both levels | clean | clean; DRC on the deck's windows (cluster 48 of 240, tile 337 of 1,681) | the same | sign-off |
| Channels between clusters | 12 um | 11.98 um vertical, 7.56 um horizontal | the same | tile floorplan check |

Every figure comes from that one run (`runs/runs.csv`, row `clean_signoff_3`,
and `runs/tile_signoff.rst`, `runs/revision_b.rst`).

Closed in this run: both levels of both revisions at SIGNOFF PASS, every own
check passing, each change proved equal to its patched RTL by the equivalence
checker, and the hand-off of both revisions built. `signoff/pending` is empty.

Open items:

* DRC reads the windows that the sign-off command draws: 48 of 240 at the
  cluster and 337 of 1,681 at the tile, in both revisions. No other draw was
  run.
* Power and static drop rest on the SRAM's 4 mW, which the specification sets,
  and on its typical-only timing view, so the command marks them as
  estimates.
* Mutants that survive, all in revision A's logic: at the tile, the
  sequencer's reset term in the cycle-start count and the window engine's
  data capture condition are not observable at the ports, and the AXI reset
  of `axi_awready` (revision B's draw: the AXI reset synchronizer) needs a
  master that holds its valid signals through the reset; at the cluster, a
  constant bit of the lane select for lane index 16 (no program selects a
  lane above 11) and the instruction bank's capture stuck at 1. The
  directed stack run now catches the two stack mutants that survived before.
* A miss of the bench, kept runnable: in the four-state simulator, the
  bench's first order, with the shortest core resets right after the run
  through rows that were never loaded, fails because `link_out` is unknown in
  bits that the reference model calls known. The model's LUT4 is exact when
  an unknown operand does not change the result, while the simulator's
  `truth_table[operands]` is not; with the model's LUT made as pessimistic,
  the same run passes. `make check-xprop` (part of `make checks`) requires
  both outcomes.
* Revision B's worst setup path, +40.9 ps at SS, runs from the AXI request
  address through the new register decode to the access engine's read data,
  against +172.3 ps in revision A. The 24 registers of the tile's first change
  hang on one clock leaf, whose three base sinks arrive 25 ps later; the flat
  skew stays at 53.1 ps of 100.
* The tile's equivalence proofs of revision B use the checker's mode settled,
  since mode replace gave no answer on the registers behind the AXI clock
  divider; the sign-off command's own equiv and rtl checks pass on both
  levels.
* The kit has no antenna rules, so the antenna check does not apply.

## Hand-off

`make handoff` collects both revisions' views in `build/handoff/a` and
`build/handoff/b`, each with a `SHA256SUMS` file: the cluster's and the tile's
GDS, netlists, SPEF at SS, TT and FF (the kit has one set of extraction rules,
so they hold the same values), LEF abstracts, Liberty at SS, TT and FF, the
constraints of the functional and the scan shift mode, and the pin order
(`*.pins.csv`: each pin's direction, edge, layer and position, read from the
layout). `doc/integration.rst` describes each view, what differs between the
revisions and what the chip must provide.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off function checks with coverage and mutants, the cluster through placement with equivalence and floorplan checks, the early constraint runs of both levels, the reset and scan checks |
| `make signoff` | Both revisions from RTL to GDS, the changes' proofs, the sign-off command on all four configurations, the own checks and the hand-off |
| `make release` | The sign-off command's release bars on all four configurations, after `make signoff` |
| `make handoff` | Both revisions' hand-off views |
| `make cluster-routed cluster-views` | The cluster to GDS and its views |
| `make tile-routed tile-views` | The tile to GDS and its views |
| `make rev-b-sources` | Revision B's RTL, model and bench: the sources with the patches of `eco/` applied, in `build/rev_b1` (change 1) and `build/rev_b` (both) |
| `make cluster-b tile-b` | Revision B's layouts from the routed base, with their views |
| `make eco-equivalence` | Each change's netlist proved equal to its patched RTL |
| `make b-own-checks` | The own checks on revision B |
| `make loop-paths` | The cluster's forwarding loop and the cancel's paths in both revisions |
| `make checks` | Reset and scan shift simulations, with their failure demonstrations, and the bench's listed four-state miss |

The build writes to `build/`, which you may point at a cache folder with a
link. The tools the flow needs, their versions and the step each runs are
listed in `tools/README.rst`. Sign-off is the installed `signoff` command
(version 1.6d), configured in `signoff/` (`cluster`, `tile`, `cluster_b`,
`tile_b`); only its SIGNOFF PASS counts as signed off.

## Documents

* `doc/specification.rst`: the implementation plan, with sizing, floorplan,
  clocking, budgets and both revisions' implementation.
* `doc/interface.rst`: ports, registers, address map and timing of both
  revisions, written to verify from.
* `doc/integration.rst`: the hand-off views and what the chip provides.
* `doc/design_review.rst`: the faults found in the plan and in the revision's
  plan, and the test or run that covers each.
* `runs/`: the table of runs (`runs.csv`) and a record of each run that
  decided something.
