Integration notes
=================

The tile is placed 64 times on the chip. This document tells you what the chip
must provide at each tile and what you get in the hand-off. The ports and
registers themselves are specified in the tile interface document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Where
   * - Tile GDS, DEF, netlist, SPEF
     - ``make tile-routed``
     - ``build/tile/final.*``
   * - Tile abstract (LEF) and Liberty at SS, TT and FF
     - ``make tile-views``
     - ``build/tile/views/``
   * - Cluster GDS, DEF, netlist, SPEF
     - ``make cluster-routed``
     - ``build/cluster/final.*``
   * - Cluster abstract (LEF) and Liberty at SS, TT and FF
     - ``make cluster-views``
     - ``build/cluster/views/``
   * - Constraints by mode
     - committed
     - ``constraints/tile.func.sdc``, ``constraints/tile.shift.sdc``

Each Liberty view, the tile's and the cluster's, is written in a session with
only its own corner loaded, and from constraints without the ports' driving
cell, because the slow corner's clock to output would otherwise hide hold
misses at the next level, and the driving cell would be counted twice. The
tile's views time the clusters through the cluster's own Liberty views.

Chip obligations
----------------

Clock
   ``clk`` enters at the tile's southwest corner, at the chip's clock-tree
   tap. The tile's insertion delay from that pin is at most 595 ps for
   ``clk`` and 714 ps for ``axi_clk``, so that the tiles balance with each
   other.

``axi_phase``
   Toggle it on every core edge, also during reset, high in the core cycle
   that ends at a rising edge of the AXI master's clock. The tile's
   ``axi_clk`` then rises on the same edges as the master's clock. It is read
   only while the core reset is active.

Resets
   ``rst_n`` and ``rst_axi_n`` are asynchronous. Hold ``rst_axi_n`` low for at
   least three AXI cycles while ``axi_clk`` runs. Reset the AXI master with
   the AXI slave.

``step_sync``
   Raise it once per emulated cycle, on the same core edge in every tile.
   When software sets ``run`` in several linked tiles, withhold ``step_sync``
   until every tile's write has landed, or one tile starts an emulated cycle
   before the others. For back-to-back emulated cycles, raise it on the edge
   on which the last step is issued (``LAST_STEP`` edges after the previous
   one).

Links
   ``link_out`` of a tile feeds ``link_in`` of its east neighbour. Both are
   driven from and sampled by registers at the execute edges, so tiles in lock
   step pass a value from step ``t`` of one tile to the step ``t + 1``
   register of the next. The outside budget is 445 ps on each side.

Scan
   Four chains run from ``scan_in[k]`` to ``scan_out[k]`` through the top's
   own segment and then chain ``k`` of clusters 0 to 3. Set ``test_mode`` and
   ``scan_en`` to 1 and shift at up to 100 MHz. The scan flops have only an
   inverted output, so a chain may invert; the chain report in the build
   (``reports/scan_chains.txt``) gives each chain's length and order.

Power
   The tile's supply mesh is on M8 (horizontal) and M9 (vertical). Feed both
   rails from the chip's grid on M9. The static IR-drop budget is 2.0% from
   the feed points to the cluster pins and the top's cells, and 1.0% inside
   each cluster.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (max)
   * - ``link_in``, ``link_out``
     - ``clk``
     - 445 ps
   * - ``step_sync``, ``axi_phase``
     - ``clk``
     - 555 ps
   * - AXI4-Lite
     - ``axi_clk``
     - 1,000 ps of 2,222 ps
   * - ``scan_in``, ``scan_out``
     - ``clk`` in ``shift``
     - 4,000 ps of 10 ns

Minimum outside delays are 0. Port delays count from the mean clock arrival
at the tile's registers. Every port is driven by or drives a buffer at the
tile's edge.
