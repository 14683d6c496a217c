# Emulation processor tile

The tile is the compute unit of a 64-tile emulation processor chip in ASAP7 at
900 MHz. Four hardened clusters each hold 16 LUT4 processors with their value
stacks, operand crossbar and eight instruction SRAMs. The top level holds the
network with its five schedule SRAMs, the links to the neighbouring tiles, the
step sequencer and an AXI4-Lite port for registers and program load. The tile
performs 64 LUT4 evaluations per cycle, and an emulated design cycle takes up
to 256 cycles.

![Routed tile](doc/images/tile.png)

The routed tile of commit `aa4bd92`, drawn by `make tile-picture-readme`
(`flow/tile/picture.tcl`), with the power mesh hidden.

## Status

`make signoff` from a clean checkout of commit `aa4bd92` built both levels
from RTL to GDS, ran the sign-off command on each and ran the own checks, in
77 minutes on eight cores. The cluster is signed off (SIGNOFF PASS,
`runs/cluster_signoff.rst`). The tile, and so the design, is **not signed
off**: its run ended SIGNOFF OPEN, with 28 checks passed and equiv and rtl
open only on the two rows of `signoff/pending`, which the list below names
(`runs/tile_signoff.rst`). The RTL is frozen at commit `3e8c6f1`; later RTL
changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 64 LUT4 evaluations per cycle | 64 | bench `workload`, sign-off bench check |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | tile 28 / 17, cluster 29 / 19 | sign-off mutants check |
| Coverage, lines / branches | 90% / 90% | 97.4% / 96.8% | sign-off coverage check |
| Cluster setup slack, SS / TT / FF | 0 | +43.3 / +173.8 / +244.8 ps | cluster sign-off |
| Cluster hold slack, SS / TT / FF | 0 | +31.0 / +17.1 / +6.4 ps | cluster sign-off |
| Cluster cells | 44,000 | 20,017 synthesized, 25,918 routed | cluster sign-off |
| Cluster utilization | 46% at start | 46.8% at start, 54.0% routed | own check |
| Cluster clock insertion, SS / TT / FF | 250 ps inside the cluster | 246.0 / 192.1 / 164.2 ps | own check |
| Cluster clock skew, SS / TT / FF | 50 ps inside the cluster | 27.0 / 25.2 / 24.6 ps | own check |
| Cluster static IR drop | 1.0% | 0.39% (2.7 mV) at the workload's 54.3 mW | cluster sign-off |
| SLVT share, cluster / tile top | 35% | 4.4% / 10.6% | own checks |
| Cluster DRC and LVS | clean | clean | cluster sign-off |
| Tile setup slack, func, SS / TT / FF | 0 | +149.8 / +260.8 / +318.8 ps | tile sign-off |
| Tile hold slack, func / shift, FF | 0 | +12.0 / +6.2 ps | tile sign-off |
| Flat setup / hold, func, worst corner | 0 | +50.2 ps (SS) / +7.4 ps (FF) | own flat timing |
| Flat setup / hold, shift, worst corner | 0 | +563.2 ps (SS) / +7.4 ps (FF) | own flat timing |
| `clk` insertion from the corner pin, SS / TT / FF | 595 ps | 508.2 / 405.5 / 354.0 ps | own flat clock check |
| `axi_clk` insertion, SS | 714 ps | 469.3 ps | own flat clock check |
| Skew across the tile, SS / TT / FF | 100 ps | 57.7 / 59.6 / 63.8 ps | own flat clock check |
| Skew between cluster clock pins | 30 ps | 17.6 ps | own flat clock check |
| Tile static IR drop, clusters at 54.3 mW each | 2.0% | 1.95% VDD, 1.90% VSS | tile sign-off ir check |
| Tile power | none | 251.7 mW | tile sign-off power check |
| Tile DRC and LVS | clean | clean; DRC on 337 of 1,681 windows | tile sign-off |
| Channels between clusters | 12 um | 11.98 um vertical, 7.56 um horizontal | tile floorplan check |

All figures come from that one `make signoff` run on commit `aa4bd92`
(`runs/runs.csv`, row `clean_signoff_2`), except the SLVT share of the tile
top, which the check added afterwards measured on the same build. The bench
figures come from commit `be30263` and were met again in that run. The
views script, shared by both levels since that commit, gives the cluster's
views to the byte, and the tile's views come from the same build.

Open items:

* Equivalence and the RTL comparison at the tile see the four
  `u_cluster_0/scan_in` pins rewired by scan stitching (4 of 1,031 macro
  inputs). The plan's chain order, the top's segment before the clusters,
  makes the stitch drive a macro input, and the configuration can list only
  ports as inserted, so both rows in `signoff/pending` begin with `tool:`.
  The own scan shift check, which shifts through every chain across those
  pins, stands in.
* DRC at the tile reads the 337 windows that the sign-off command draws out of
  1,681; no other draw was run.
* A miss of the bench, kept runnable: in the four-state simulator, the
  bench's first order, with the shortest core resets right after the run
  through rows that were never loaded, fails because `link_out` is unknown in
  bits that the reference model calls known. The cause lies in the bench, not
  the design: the model's LUT4 is exact when an unknown operand does not
  change the result, while the simulator's `truth_table[operands]` is unknown
  whenever an operand is; with the model's LUT made as pessimistic, the same
  run passes. The bench keeps the later order, and `make check-xprop` (part of
  `make checks`) requires both outcomes. The model does not track the
  simulator's pessimism, so a four-state run cannot compare bits that depend
  on rows never loaded.
* Five mutants survive over the two draws: the sequencer's reset term in the
  cycle-start count and the window request's data capture are not observable
  at the ports; one stack flop stuck at 1 and one stack write enable stuck at
  1 are not reached by the stack sweep's six emulated cycles; the AXI reset of
  `axi_awready` needs a master that holds its valid signals through the
  reset. A stack sweep of 16 emulated cycles, and a second sweep with
  another seed, were each tried against the two stack survivors and caught
  neither; why the sweep does not reach them was not found.
* The kit has no antenna rules, so the antenna check does not apply at either
  level.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off function checks with coverage and mutants, the cluster through placement with equivalence and floorplan checks, the early constraint runs of both levels, the reset and scan checks |
| `make signoff` | Both levels from RTL to GDS, the sign-off command at each level, and the own checks |
| `make cluster-routed cluster-views` | The cluster to GDS and its hand-off views |
| `make tile-routed` | The tile to GDS |
| `make tile-views` | The tile's abstract and its Liberty at SS, TT and FF, for the chip |
| `make checks` | Reset and scan shift simulations, with their failure demonstrations, and the bench's listed four-state miss |

The build writes to `build/`, which you may point at a cache folder with a
link. The tools the flow needs, their versions and the step each runs are
listed in `tools/README.rst`. Sign-off is the installed `signoff` command
(version 1.6d), configured in `signoff/`; only its SIGNOFF PASS counts as
signed off.

## Documents

* `doc/specification.rst`: the implementation plan, with sizing, floorplan,
  clocking and budgets.
* `doc/interface.rst`: ports, registers, address map and timing, written to
  verify from.
* `doc/integration.rst`: what the chip provides and what the hand-off holds.
* `doc/design_review.rst`: the faults found in the plan and the test or run
  that covers each.
* `runs/`: the table of runs (`runs.csv`) and a record of each run that
  decided something.
