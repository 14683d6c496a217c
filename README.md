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
| Tile setup slack at SS, sign-off | 0 | +118.9 ps | tile sign-off timing checks |
| Tile hold slack at FF, sign-off | 0 | +10.2 ps | tile sign-off timing checks |
| Flat setup / hold, func, worst corner | 0 | +50.2 ps (SS) / +7.4 ps (FF) | own flat timing |
| Flat hold, shift, FF | 0 | -4.1 ps | own flat timing (open) |
| `clk` insertion from the corner pin, SS / TT / FF | 595 ps | 499.1 / 398.0 / 347.2 ps | own flat clock check |
| `axi_clk` insertion, SS | 714 ps | 448.2 ps | own flat clock check |
| Skew across the tile, SS / TT / FF | 100 ps | 68.1 / 65.8 / 67.3 ps | own flat clock check |
| Skew between cluster clock pins | 30 ps | 16.5 ps | own flat clock check |
| Tile static IR drop | 2.0% | 4.57% VDD, 3.58% VSS | tile sign-off (open) |
| Channels between clusters | 12 um | 11.98 um vertical, 7.29 um horizontal | tile floorplan check |

Cluster figures come from the layout of commit `33dd76b`, signed off at
commit `c335d1d`, tile figures from commit
`7404708`, and the bench figures from commit `be30263`.

Open items:

* Tile static IR drop is over its 2.0% share at the east schedule SRAM.
* A flat shift-mode hold path at FF misses by 4.1 ps.
* Equivalence at the tile sees the four cluster `scan_in` pins rewired by scan
  stitching, and 69 registers are left undecided.
* No whole sign-off run of the tile has finished on the final layout.
* In the four-state simulator, a one-edge core reset right after a run that
  executed rows that were never loaded left `link_out` unknown in bits that
  the model called known. The bench now places that reset after a reset with
  the tile idle; the cause, in the model or the RTL, was not found.
* Three mutants survive: two are not observable at the ports, and one stack
  flop is not reached by the stack sweep's six emulated cycles.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off function checks with coverage and mutants, the cluster through placement with equivalence and floorplan checks, the early constraint runs of both levels, the reset and scan checks |
| `make signoff` | Both levels from RTL to GDS, the sign-off command at each level, and the own checks |
| `make cluster-routed cluster-views` | The cluster to GDS and its hand-off views |
| `make tile-routed` | The tile to GDS |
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
