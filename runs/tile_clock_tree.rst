Tile clock tree
===============

The tile's clock now runs on a trunk of its own. From the corner pin it climbs
past the west SRAMs, runs east along the band at y = 100 um to the foot of the
vertical channel and rises to a hub midway between the four cluster clock
pins, with an SLVT ``BUFx12f`` every 60 um or less (11 buffers). The hub
drives the four pins over equal branches. The top's registers and clock gates
hang on a tap at the foot, and the tree builder builds their tree below it.
A delay line at the tap brings their mean to the cluster pins' arrival plus
the 222.6 ps that the cluster's slow view gives as its own latency.

Four faults were found and mended on the way. All figures below are at SS on
placement estimates unless marked flat.

Gated branches
--------------

With the tap net and the ten gated nets in one call, the tree builder built
the tap's tree first and saw no latency behind the gates, so the ungated
registers came 130 to 150 ps ahead of the gated ones::

   [INFO CTS-0901]  Latency 87.1 - 88.1 ps, skew 1.0 ps ...      (clock_top_tap, 47 sinks)
   [INFO CTS-0901]  Latency 131.6 - 133.5 ps, skew 2.0 ps ...    (800 sinks behind a gate)

The trees are now built from the inside out: the nets behind the gates that
the AXI clock gate drives, then the other gated nets, then the tap. The last
call balances across the gates (1,087 sinks, 158 to 172 ps).

SRAM clocks
-----------

The common SRAM tap procedure groups SRAMs in pairs by name, which suits the
cluster's mirrored pairs. In the tile SRAMs 0 and 1 stand 300 um apart, and
the pairs were hung on the tap and the delay line, which delayed the whole
tree by 55 ps (top register mean 491.7 to 547.1 ps). Each SRAM is now hung
alone, with the trunk and the tap hidden from the choice, and they are hung
before the delay line is sized.

AXI clock gate
--------------

The tree counts the AXI clock gate as a sink and then adds the gate and the
tree behind it, so the AXI registers came 152 ps after the core registers
(539.7 against 387.2 ps). In shift mode these registers take the core clock
through the same gate, and flat timing found AXI inputs missing hold::

   flat timing shift ss: FAIL hold WNS -58.0 ps at u_axi_slave.u_command_gate.u_icg/ENA

The gate is now moved to an earlier tree net after the delay line, and delay
buffers at the gate take up what that net leaves, until the AXI mean is no
earlier than the core mean (489.8 against 483.5 ps in the final build).

Corners
-------

The first delay line used RVT buffers, which slow down more from FF to SS
than the SLVT tree around them. Balanced at SS, the top's registers then came
early at FF against the clusters', and flat shift timing missed output hold
at FF on ``axi_rdata[3]`` by 3.4 ps, then by 9.1 ps once the AXI registers had
moved. The delay line is now SLVT (``BUFx4f``, six of them).

.. list-table:: Flat clock figures on the routed tile, before the last two changes and after
   :header-rows: 1

   * - Figure
     - First routed tile
     - Final
   * - AXI registers after the core registers (SS, stage estimate)
     - +152 ps
     - +6.3 ps
   * - ``clk`` insertion at SS / TT / FF
     - 499.4 / 398.4 / 347.7 ps
     - 499.1 / 398.0 / 347.2 ps
   * - ``clk`` skew at SS / TT / FF
     - 78.9 / 80.7 / 85.5 ps
     - 68.1 / 65.8 / 67.3 ps
   * - ``axi_clk`` insertion at SS / TT / FF
     - 576.4 / 432.2 / 354.3 ps
     - 448.2 / 345.8 / 291.9 ps
   * - Skew between the cluster clock pins at SS / TT / FF
     - 16.0 / 16.0 / 16.4 ps
     - 16.1 / 16.1 / 16.5 ps
   * - Worst flat hold in shift mode
     - -58.0 ps (SS)
     - -4.1 ps (FF, ``axi_rdata[0]``)

The limits are 595 ps (``clk``), 714 ps (``axi_clk``), 100 ps of skew and
30 ps between the cluster pins. Skew is taken for each clock apart, so the
AXI registers' offset from the core registers is not in the skew row. It was
inside the limits before, but the shift-mode hold failed on it.

The north cluster pins arrive 16 ps before the south ones, although the hub
lies midway. The hub's net is left to the router, which does not route the
branches alike. The margin against the 30 ps limit was judged enough, and no
matched branch routing was tried.

The final build, on the RTL with the network selecting by index, misses flat
hold in shift mode at FF by 4.1 ps on ``axi_rdata[0]``. The flat reference is
the mean of every ``clk`` register, clusters included (325.7 ps at FF), and
the AXI register arrives at 251.5 ps. The AXI clock gate is balanced against
the top's core registers at SS, and the clusters' registers come later than
those at FF. The tile's own sign-off, whose mean is the top's, passes.

AXI output hold
---------------

The AXI outputs now carry a hold margin in the repair behind the tree and on
the global routes. Before each hold repair the stage sets their minimum output
delay to -45 ps against the ``axi_clk`` mean, so that repair adds delay after
the AXI registers. The sign-off constraints are unchanged. Moving the AXI
registers later instead would have shifted every path between the two
domains.

The margin was tried at three values. At 25 ps repair added little on these
outputs, since the top's own timing already showed about that much, and flat hold still
missed by 4.2 ps. At 70 ps it added about 160 hold buffers and left 55 ps of
flat margin. At 45 ps::

   flat timing shift ff: PASS hold WNS 7.4 ps at u_cluster_0/g_processor[3].u_processor.u_stack.g_row[45].entry$_DFFE_PP_/SI

.. list-table:: Flat shift-mode hold at FF on the AXI outputs
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst AXI output
     - -4.1 ps (``axi_rdata[0]``)
     - +20.6 ps (``axi_rdata[0]``)
   * - ``axi_rvalid``
     - not recorded
     - +21.6 ps
   * - Worst flat hold in shift mode at FF
     - -4.1 ps
     - +7.4 ps (inside ``u_cluster_0``)
   * - Hold buffers in the tile
     - 406
     - 514

The hold buffer count also moved with the wider power straps of the same
build (see the tile static drop record). Flat timing now passes at SS, TT and
FF in both modes, and the flat clock check passes at every corner.
