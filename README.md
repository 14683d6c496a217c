# Emulation processor tile

The tile is the compute unit of a 64-tile emulation processor chip in ASAP7 at
900 MHz. Four hardened clusters each hold 16 LUT4 processors with their value
stacks, operand crossbar and eight instruction SRAMs. The top level holds the
network with its five schedule SRAMs, the links to the neighbouring tiles, the
step sequencer and an AXI4-Lite port for registers and program load. The tile
performs 64 LUT4 evaluations per cycle, and an emulated design cycle takes up
to 256 cycles.

![Placed tile](doc/images/tile.png)

## Status

The RTL, the reference model, the testbench and both levels' constraints are
in place. The cluster is routed to GDS and passes its timing, layout and deck
checks; the tile is placed. The design is **not signed off**: see the table
below and `signoff/pending`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 64 LUT4 evaluations per cycle | 64 | bench `workload`, sign-off bench check |
| Cluster setup slack at SS / TT / FF | 0 ps | +43.3 / +173.8 / +244.8 ps | cluster sign-off, `cluster_route_slvt_tree` |
| Cluster hold slack at SS / TT / FF | 0 ps | +31.0 / +17.1 / +6.4 ps | cluster sign-off, `cluster_route_slvt_tree` |
| Cluster cells | 44,000 | 20,017 synthesized, 25,918 placed | cluster sign-off |
| Cluster utilization | 46% at start | 46.8% at start, 54.0% routed | own check |
| Cluster clock insertion, SS / TT / FF | 250 ps inside the cluster | 246.0 / 192.1 / 164.2 ps | own check |
| Cluster clock skew, SS / TT / FF | 50 ps inside the cluster | 27.0 / 25.2 / 24.6 ps | own check |
| SLVT share (cluster) | 35% | 4.4% | own check |
| Cluster DRC and LVS | clean | clean | cluster sign-off |
| Tile setup slack at placement (ideal clocks) | within 5% of the period | clk +50.9 ps, axi_clk +320 ps | `tile_place` |
| Tile channels | at most 12 um | 11.98 um vertical, 7.29 um horizontal | tile floorplan check |

Figures come from commit `33dd76b` (cluster) and `31e766e` (tile placement).

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off function checks with mutants, the cluster through placement with equivalence and floorplan checks, the early constraint runs of both levels, the reset and scan checks |
| `make cluster-routed cluster-views` | The cluster from RTL to GDS and its hand-off views |
| `make build/tile/6_place.odb` | The tile to detailed placement |
| `make checks` | Reset and scan shift simulations, with their failure demonstrations |

The build writes to `build/`, which you may point at a cache folder with a
link. The tools the flow needs, their versions and the step each runs are
listed in `tools/README.rst`. Sign-off is the installed `signoff` command,
configured in `signoff/`; only its SIGNOFF PASS counts as signed off.

## Documents

* `doc/specification.rst`: the implementation plan, with floorplan, clocking
  and budgets.
* `doc/interface.rst`: ports, registers, address map and timing, written to
  verify from.
* `doc/integration.rst`: what the chip provides and what the hand-off holds.
* `doc/design_review.rst`: the faults found in the plan and the test or run
  that covers each.
* `runs/`: the table of runs and a record of each run that decided something.
