Tile static drop
================

The static drop of the routed tile is read by sign-off at the typical corner,
on the tile's workload, from the modelled bumps on the M9 straps. The tile's
share of the 3% budget is 2.0% per rail. The first reading failed on both
rails at schedule SRAM 4, and it left the clusters out::

   fail drop/VDD: 4.5723 % (at most 2), 32 mV at u_schedule_fetch.schedule[4].u_sram.u_ram (396.89, 46.224)
   fail drop/VSS: 3.5767 % (at most 2), 25 mV at u_schedule_fetch.schedule[4].u_sram.u_ram (396.89, 46.224)

SRAM 4 stands flush with the east edge of the core. The M9 pattern ended on a
VSS strap over it (x = 396.36 um), with the last VDD strap at x = 385.56 um,
west of the SRAM. Neither strap carried a bump, because the bump columns of
each rail fall on every second strap and end at x = 363.96 um (VDD) and
374.76 um (VSS). The SRAM drew its current along the M8 straps, which were as
narrow as the cluster straps below them (0.288 um). The clusters entered with
no power of their own, because their own run had no power figure.

East edge
---------

The stage now fills the half pitch left at the east core edge with an M9
strap of the other net, which puts a VDD strap at x = 401.76 um over the east
half of SRAM 4. The strap runs to the die edge like the rest of the mesh. The
bump model has a last column for each rail over the SRAM: VDD on the new
strap, VSS on the strap at x = 396.36 um. Within a rail the bumps stay 43.2 um
apart, and the nearest bumps of the two rails stand 22 to 24 um apart, centre
to centre.

Cluster current
---------------

Each cluster now counts with 54.3 mW, its own power on its workload at TT. With
that current the drop rose to 4.6% on VDD and 5.3% on VSS, and the worst
points moved to the cluster pins. The solver takes a block's current in at the
middle of the block on each of its supply pin straps. The nearest stack to the
tile's M8 straps stood 4.86 um from that point along the cluster's 0.288 um M6
strap, about 6 ohm, and it carried close to 3 mA. Bumps on every strap of each
net brought it only to 4.0% and 4.1%, which showed that the drop was in the
straps and not between the bumps.

Two changes took it under the limit:

- A pair of M7 stacks, one of each net, now stands at the middle of each
  cluster, 0.6 um apart, next to the point where the solver feeds the block.
- The M8 and M9 straps are now 2.0 um wide, the widest that the layers allow.
  The M8 straps keep the centre lines of the cluster straps below them.

The middle stacks answer the solver's model of a block, which draws all of a
strap's current at one point. In silicon the cluster's own grid spreads that
current along each strap, and the 1.0% share inside the cluster covers it.
The wider straps lower the drop on every path.

Figures
-------

The middle columns were read with the same solver session as sign-off's, on
each new layout, with the instance power of the first run and the clusters
added. The last column is the sign-off run.

.. list-table:: Worst static drop at TT, per rail
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst point
   * - First reading, clusters left out (sign-off)
     - 4.57% (32.0 mV)
     - 3.58% (25.0 mV)
     - SRAM 4
   * - East VDD strap and bumps, clusters counted
     - 4.59% (32.1 mV)
     - 5.30% (37.1 mV)
     - ``u_cluster_3``
   * - Middle stacks, M8 at 1.6 um, east VSS bumps
     - 2.21% (15.4 mV)
     - 2.14% (15.0 mV)
     - ``u_cluster_3`` (VDD), ``u_cluster_2`` (VSS)
   * - M8 and M9 at 2.0 um
     - 1.95% (13.6 mV)
     - 1.90% (13.3 mV)
     - cluster pins
   * - Final (sign-off)
     - 1.95% (13.6 mV)
     - 1.90% (13.3 mV)
     - ``u_cluster_3`` (VDD), ``u_cluster_2`` (VSS)

The sign-off run counts 251.7 mW for the tile at TT::

   pass drop/VDD: 1.9464 % (at most 2), 13.6 mV at u_cluster_3 (307.356, 346.95)
   pass drop/VSS: 1.9009 % (at most 2), 13.3 mV at u_cluster_2 (99.9, 351.27)

SRAM 4 now reads 2.0 mV on VDD and 2.5 mV on VSS, and no SRAM reads more than
4 mV. The margin to the limit is 0.05 points, so a rise in the clusters' power
will show here first. The routed
tile with the new grid still routes without violations, and its flow timing
is +139.0 ps setup at SS and +8.5 ps hold at FF.

Not checked: current density, which the kit gives no limits for, and the
drop inside the clusters, which is the cluster's own check.
