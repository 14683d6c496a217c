Tile whole sign-off
===================

Three whole runs of the tile were made. The first, on the layout of commit
``4092e6f``, was stopped in drc after 29 minutes; every check that had
reported passed except equiv and rtl, which stand in the pending list.

The second and third were the tile's step of ``make signoff`` from a clean
checkout, which builds both levels from RTL to GDS, runs the sign-off command
on the cluster and then on the tile, and runs the own checks between them
(the figures of both levels are in ``runs.csv``).

``make signoff`` on commit ``0e1dc75``
   Cluster: SIGNOFF PASS, 28 checks. Tile: SIGNOFF FAIL, 26 checks passed,
   gatesim and mutants among them; drc failed on M6.W.2 (617) and
   V7.M7.EN.1 (6) in the power via stacks (see the tile DRC record), and
   record failed because ``runs/signoff.csv`` held no tile row yet; equiv and
   rtl open on their pending rows.

``make signoff`` on commit ``aa4bd92``
   With the via stacks held to six rows of cuts and the tile's figures
   recorded. The whole command took 77 minutes on eight cores: both levels
   to GDS in about 4 minutes, the cluster's sign-off 24, the own checks 4
   and the tile's sign-off 46, most of it drc. Cluster: SIGNOFF PASS, 28
   checks, its figures equal to the earlier record (the cluster's layout is
   the same to the byte). Tile::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   13 of 13 items passed, 189 s
   PASS  slack        36 of 36 items passed, 190 s
   PASS  corners      11 of 11 items passed, 192 s
   PASS  crossings    3 of 3 items passed, 192 s
   OPEN  equiv        5 of 6 items passed, 203 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  clocks       13 of 13 items passed, 413 s
   PASS  constrained  19 of 19 items passed, 417 s
   PASS  exceptions   3 of 3 items passed, 425 s
   PASS  bench        14 of 14 items passed, 425 s
   PASS  sdc          20 of 20 items passed, 444 s
   PASS  macros       11 of 11 items passed, 455 s
   PASS  coverage     3 of 3 items passed, 466 s
   OPEN  rtl          5 of 6 items passed, 471 s
   PASS  gatesim      22 of 22 items passed, 573 s
   PASS  power        3 of 3 items passed, 600 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  routing      5 of 5 items passed, 890 s
   PASS  ir           2 of 2 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 2763 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
      SIGNOFF OPEN tile (not signed off): 28 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults

The two open checks fail only on the four rewired ``u_cluster_0/scan_in``
pins, whose rows in ``signoff/pending`` now begin with ``tool:`` (the
configuration can name inserted ports only, and the plan's chain order rewires
a macro input); the scan shift check, which shifts through every chain across
those pins, stands in. A run of equiv and rtl alone on the same build read the
new rows.

Figures of the tile from that run: setup +149.8 ps (func, SS), hold +6.2 ps
(shift, FF) and +12.0 ps (func, FF), clock skew 16.6 ps, port skew 9.2 ps,
static drop 1.95% (13.6 mV), 251.7 mW with the clusters at 54.3 mW each,
0 drc violations in 337 of 1,681 windows (115,818 markers in rules that stock
blocks break too), 28 of 30 mutants and 17 of 20 in control logic, lines
97.4% and branches 96.8%.

Not checked: the drc windows that the deck did not draw (no other seed was
run); faults, since the configuration lists none; antenna, since the kit has
no antenna rules.

Chain order and the clean pass
------------------------------

The plan's chain order changed: each tile chain now runs from ``scan_in[k]``
through chain ``k`` of clusters 0 to 3 and ends on the top's segment. The stitch
now opens each chain after ``u_cluster_3/scan_out[k]`` (dropping the six or
seven buffers that synthesis had put on that connection) and strings the top's
flops from there to ``scan_out[k]``, so that only the ``scan_out`` ports are
rewired. A run of equiv and rtl alone on that layout passed::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed, 20 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

and both ``tool:`` rows left ``signoff/pending``, which is now empty. The scan
shift check passes through every chain (3,675 to 3,676 cycles).

The next electrical run found 38 scan enable pins at 355 ps of slew at SS
(limit 320) on one leaf of the ``scan_en`` tree, which the restitched layout
had left as it was. The functional constraints hold ``scan_en`` low, and the
flow's repair took the tree for a constant; sign-off's timer computes its slew.
Placement and the repairs behind the tree now run with ``scan_en`` free, and
the check passes. Setup at SS rose from +149.8 to +172.3 ps.

``make signoff`` on commit ``b63935e`` then gave SIGNOFF PASS at the tile::

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  rtl          6 of 6 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 142 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  ir           2 of 2 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1371 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +172.3 ps (func, SS), hold +9.0 ps (shift, FF) and +12.6 ps
(func, FF), static drop 1.95% (13.6 mV), 251.7 mW, 0 drc violations in 337 of
1,681 windows, 29 of 30 mutants and 18 of 20 in control logic (the directed
stack run catches the two stack survivors), lines 97.4% and branches 96.8%.
The drc windows that the deck did not draw remain unchecked.
