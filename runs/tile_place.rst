Tile placement and the schedule window merge
============================================

The first placement of the tile with the routed-size cluster views missed
setup at SS by 81.9 ps on one path. It ran from the read data of schedule SRAM
0 through the shared window merge in the schedule fetch to the write data of
schedule SRAM 4, across about 376 um of the south band. Every schedule SRAM
took its write data from one merge of all five read rows, so each SRAM's read
port reached every other SRAM's write port, and placement had to buffer the
nets over the width of the band.

::

   Startpoint: u_schedule_fetch.schedule[0].u_sram.u_ram
   Endpoint: u_schedule_fetch.schedule[4].u_sram.u_ram (wd_in[87])
   slack (VIOLATED) -81.9

Those paths are false in function, since only the addressed SRAM is written,
but an exception would need a proof. The RTL now merges each SRAM's own row
beside that SRAM, which removes the paths. The network select from the
clusters' ``result_out`` to the network registers, the path the plan expected
to be the longest, met with 41 ps in both runs.

.. list-table:: Placed tile at SS, ideal clocks
   :header-rows: 1

   * - Run
     - clk WNS
     - axi_clk WNS
     - TNS
   * - Shared merge
     - -81.9 ps
     - +346.7 ps
     - not recorded
   * - Merge per SRAM
     - +50.9 ps
     - +320.2 ps
     - 0

The scan shift check passed through all four tile chains (3,675 and 3,676
flops) and the floorplan check passed all 12 of its items in both runs.
