# Emulation processor tile

The tile is the compute unit of a 64-tile emulation processor chip in ASAP7 at
900 MHz. Four hardened clusters each hold 16 LUT4 processors with their value
stacks, operand crossbar and eight instruction SRAMs. The top level holds the
network with its five schedule SRAMs, the links to the neighbouring tiles, the
step sequencer and an AXI4-Lite port for registers and program load. The tile
performs 64 LUT4 evaluations per cycle, and an emulated design cycle takes up
to 256 cycles.

![Routed tile](doc/images/tile.png)

## Status

Both levels are routed to GDS. The cluster passes its whole sign-off run
(SIGNOFF PASS, `runs/cluster_signoff.rst`). The tile, and so the design, is
**not signed off**: every open item stands in `signoff/pending` with its
figure, and the list below names them. The RTL is frozen at commit `3e8c6f1`; later RTL changes need a reason
from a report, a review or a failing test.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 64 LUT4 evaluations per cycle | 64 | bench `workload`, sign-off bench check |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 17 | sign-off mutants check |
| Coverage, lines / branches | 90% / 90% | 97.4% / 96.8% | sign-off coverage check |
| Cluster setup slack, SS / TT / FF | 0 | +43.3 / +173.8 / +244.8 ps | cluster sign-off |
| Cluster hold slack, SS / TT / FF | 0 | +31.0 / +17.1 / +6.4 ps | cluster sign-off |
| Cluster cells | 44,000 | 20,017 synthesized, 25,918 routed | cluster sign-off |
| Cluster utilization | 46% at start | 46.8% at start, 54.0% routed | own check |
| Cluster clock insertion, SS / TT / FF | 250 ps inside the cluster | 246.0 / 192.1 / 164.2 ps | own check |
| Cluster clock skew, SS / TT / FF | 50 ps inside the cluster | 27.0 / 25.2 / 24.6 ps | own check |
| Cluster static IR drop | 1.0% | 0.39% (2.7 mV) at the workload's 54.3 mW | cluster sign-off |
| SLVT share, cluster / tile top | 35% | 4.4% / 5.4% | own check |
| Cluster DRC and LVS | clean | clean | cluster sign-off |
| Tile setup slack at SS, sign-off | 0 | +142.7 ps | tile sign-off timing checks |
| Tile hold slack at FF, sign-off | 0 | +8.8 ps | tile sign-off timing checks |
| Flat setup / hold, func, worst corner | 0 | +50.2 ps (SS) / +7.4 ps (FF) | own flat timing |
| Flat hold, shift, FF | 0 | +20.6 ps on the AXI outputs | own flat timing |
| `clk` insertion from the corner pin, SS / TT / FF | 595 ps | 508.0 / 405.4 / 354.0 ps | own flat clock check |
| `axi_clk` insertion, SS | 714 ps | 454.6 ps | own flat clock check |
| Skew across the tile, SS / TT / FF | 100 ps | 69.6 / 67.5 / 69.0 ps | own flat clock check |
| Skew between cluster clock pins | 30 ps | 18.0 ps | own flat clock check |
| Tile static IR drop, clusters at 54.3 mW each | 2.0% | 1.95% VDD, 1.90% VSS | tile sign-off ir check |
| Channels between clusters | 12 um | 11.98 um vertical, 7.29 um horizontal | tile floorplan check |

Cluster figures come from the layout of commit `33dd76b`, signed off at
commit `c335d1d`. Tile figures come from commit `4092e6f` (`runs/tile_ir.rst`,
`runs/tile_signoff.rst`, and the flat timing and clock scripts run on that
layout). The bench figures come from commit `be30263`.

Open items:

* No whole sign-off run of the tile has finished. The last one, on commit
  `4092e6f`, passed every check that reported except equivalence and the RTL
  comparison. Its DRC read about one window a minute and was stopped at 26 of
  337 windows after 29 minutes; gatesim had finished 167 runs without an error
  but gave no verdict, and mutants, clocks, goals, faults and record were not
  reached (`runs/tile_signoff.rst`).
* Equivalence and the RTL comparison at the tile see the four
  `u_cluster_0/scan_in` pins rewired by scan stitching (4 of 1,031 macro
  inputs), which the configuration cannot list as inserted.
* In the four-state simulator, a one-edge core reset right after a run that
  executed rows that were never loaded left `link_out` unknown in bits that
  the model called known. The bench now places that reset after a reset with
  the tile idle; the cause, in the model or the RTL, was not found.
* Five mutants survive over the two draws: the sequencer's reset term in the
  cycle-start count and the window request's data capture are not observable
  at the ports; one stack flop stuck at 1 and one stack write enable stuck at
  1 are not reached by the stack sweep's six emulated cycles; the AXI reset of
  `axi_awready` needs a master that holds its valid signals through the
  reset.
* Repeated flow code between the cluster's and the tile's routing stages and
  between the two session scripts in `flow/common` is not yet folded.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off function checks with coverage and mutants, the cluster through placement with equivalence and floorplan checks, the early constraint runs of both levels, the reset and scan checks |
| `make signoff` | Both levels from RTL to GDS, the sign-off command at each level, and the own checks |
| `make cluster-routed cluster-views` | The cluster to GDS and its hand-off views |
| `make tile-routed` | The tile to GDS |
| `make tile-views` | The tile's abstract and its Liberty at SS, TT and FF, for the chip |
| `make checks` | Reset and scan shift simulations, with their failure demonstrations |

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
