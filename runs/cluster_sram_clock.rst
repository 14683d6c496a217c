Cluster SRAM clock taps
=======================

Each of the eight SRAMs has 139 inputs that need 50 ps of hold, 55 ps with the
derate on the SRAM's typical-only view, at every corner. The data that reaches
them leaves a register one inverter away (the write data comes straight from
the instruction register), so it arrives about 55 ps after the launching clock
at FF. With the SRAM clocked at the same time as its registers, nearly every
input misses hold at FF.

The SRAM clock pins are taken off the clock net before the tree is built, so
that the tree balances the registers alone. After the tree each mirrored pair
of SRAMs gets a buffer of its own at its pin channel, fed from a tree net that
reaches it ahead of the registers.

Four ways of feeding the pairs were tried, with the hold of the SRAM inputs
read before any hold repair:

* A leaf net within 25 um of the pair. Leaves are the only nets near the SRAM
  row, so the SRAMs came after their registers and 1,000 of 1,112 inputs missed
  hold, the worst by 56 ps.
* A tree net that reaches 100 ps ahead of the register mean at SS, with one
  buffer at the pair. 716 inputs still missed.
* The root net, with one buffer at the pair. Its unbuffered wire of up to
  280 um arrives late at FF, where wire delay does not scale with the cells,
  and 472 inputs missed.
* The root net, with a chain of SLVT repeaters (``BUFx12f``) every 90 um up to
  the pair. This is the flow's choice.

::

   clock taps: g_bank\[0\].u_bank.u_sram.u_ram/clk g_bank\[1\].u_bank.u_sram.u_ram/clk on clknet_0_clk (30.3 ps, 280 um, 4 buffers)
   7_cts_tree fakeram_256x128 inputs: 5 of 1112 miss hold, worst -1.5 ps
   7_cts hold buffers: 330, of which 32 lead into fakeram_256x128 inputs

.. list-table:: SRAM input hold after the tree (worst corner, before repair) and hold buffers after repair
   :header-rows: 1

   * - SRAM clock
     - Inputs missing hold
     - Worst
     - Hold buffers
     - Of which into SRAMs
   * - Leaf net near the pair
     - 1,000 of 1,112
     - -56.4 ps
     - 5,291
     - not counted
   * - Tree net 100 ps early, one buffer
     - 716 of 1,112
     - -31.9 ps
     - 3,472
     - not counted
   * - Root net, one buffer
     - 472 of 1,112
     - -26.5 ps
     - 2,826
     - not counted
   * - Root net, repeater chain (final)
     - 5 of 1,112
     - -1.5 ps
     - 330
     - 32

The first three rows come from runs with a hold margin of 10 ps, LVT clock
buffers and no port buffers, and the last from the final settings (5 ps at the
tree, SLVT clock buffers), so the totals compare only roughly. The SRAM column
is what counts: 32 hold buffers for 1,112 inputs.

On the routed and extracted layout the SRAMs lead the registers that launch
into them by the amounts below (early clock arrivals of the worst hold path).
The westmost pair, 280 um from the clock pin, leads least, and a shorter path
to it would need the trunk to run along the SRAM row.

.. list-table:: SRAM clock lead over the launching registers, final layout
   :header-rows: 1

   * - SRAM
     - Lead at SS
     - Lead at FF
   * - 0 and 1 (west)
     - 14 to 19 ps
     - 10 to 15 ps
   * - 2 and 3
     - 34 to 39 ps
     - 22 to 27 ps
   * - 4 and 5
     - 48 to 54 ps
     - 31 to 38 ps
   * - 6 and 7 (east)
     - 67 to 68 ps
     - 45 to 47 ps

Most of the remaining hold buffers sit on scan inputs (``SI``) of stack rows,
where a chain links flops under different leaves of the tree.

The SRAM output path gains the same lead. Its worst setup slack into the
instruction registers is 687 ps at SS, and the SRAM inputs keep at least
228 ps of setup slack after giving the lead up.
