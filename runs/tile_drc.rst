Tile DRC
========

The first DRC run of the tile to finish was made on the routed tile of commit
``0e1dc75``, on its own (``signoff run signoff/tile.toml --only drc``, 15
cores; 2,624 s). The deck read 337 of the die's 1,681 windows of 10 um. It
failed two rules that stock blocks do not break::

   FAIL  drc   3 of 5 items passed, 2624 s
         fail rule/M6.W.2: 617 of 'Max. vertical width of M6 : 640nm' at (273.85, 79.11) in tile, ...
         fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (208.86, 168.85) in tile, ...
         note: 139776 markers lie in 16 rules that stock blocks break too, and are not judged

Diagnosis
---------

Every M6.W.2 marker is an M6 landing in a power via stack from the band's
M5 straps (and the SRAMs' M5 straps) to the M8 straps. The stack takes the
whole overlap of the two straps, so its M6 landing is 0.054 um wide and
1.974 um tall, as wide as the 2.0 um M8 strap; M6 runs east to west, and the
deck allows 0.64 um across that direction. In the routed tile of that commit,
6,354 of 7,493 M6 power shapes were taller than 0.64 um; the windows held 617
of them. The six V7.M7.EN.1 markers stand where a band strap ends inside the
M8 strap at y = 168.83 um, along the south edge of the cluster row: there the
stack was clipped by the strap's edge, and its lowest V7 cut had 8 nm of M7
below it, against 11 nm.

Fix
---

The M5 to M8 connections of the band grid and of the SRAM grid take at most
six rows of cuts (``m5_m8_max_rows`` in the tile settings). Every M6 landing
is then at most 0.454 um tall (0 of 7,493 over 0.64 um, read from the power
grid stage's database), and the stacks stand in the middle of the overlap,
so the clipped stack at the strap's end is gone.

Figures after the fix (layout rebuilt from the power grid stage with the
folded flow scripts, which give the same layout as before to the byte):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M6 power shapes over 0.64 um
     - 6,354
     - 0
   * - Static drop, VDD / VSS (sign-off ir check)
     - 1.95% / 1.90%
     - 1.95% / 1.90%
   * - Slack at the finish stage, setup SS / hold FF
     - +139.0 / +8.5 ps
     - +148.3 / +12.0 ps

The DRC run on the fixed layout (``--only ir,drc``, same 337 windows) passed::

   PASS  ir    2 of 2 items passed, 1141 s
   PASS  drc   3 of 3 items passed, 2827 s
         note: the deck ran on 337 of the die's 1681 windows; --seed draws others
         note: 115818 markers lie in 16 rules that stock blocks break too, and are not judged

The tile's figures for the record check (``runs/signoff.csv``) were written
from this layout by ``--record`` runs of the checks that give them: setup
+149.8 ps, hold +6.2 ps, 251.7 mW, 367,265 um of wire.

Not checked: the 1,344 windows that the deck does not draw; ``--seed`` draws
others, and no other seed was run.
