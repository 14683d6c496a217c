Cluster placement repair
========================

The committed flow stopped after ``repair_design`` and detailed placement, so
no step had repaired setup. At SS with ideal clocks the placed cluster missed
by 48 ps, with 18 failing endpoints. The worst path ran from a stack
read-address register through the 64-to-1 stack read, the operand select and
the LUT4 into a result flop. The next worst went through the write-data AND2
that fans out to 64 stack rows.

::

   wns max -48.01
   tns max -140.03

Stage 6 now buffers every port, repairs design rules and then repairs setup
with a margin of 20 ps, which leaves room for the clock skew and for the wires
that global routing adds. The port buffers are needed by sign-off's
electrical check (53 ports met logic without a buffer in the first routed
run). The repair sized most cells and changed their threshold voltage, rebuilt
a few cones of logic and left the SLVT share at 10.6%.

::

   [INFO RSZ-0051] Resized 11701 instances: 1938 up, 0 up match, 1263 down, 8500 VT
   [INFO RSZ-0040] Inserted 668 buffers.
   wns max 0.00

.. list-table:: Placed cluster at SS, ideal clocks
   :header-rows: 1

   * - Run
     - Worst setup slack
     - TNS
     - Cells
     - SLVT share
     - Design area
   * - Committed placement
     - -48.0 ps
     - -140.0 ps
     - 23,745
     - 9.4%
     - 14,620 um2
   * - With port buffers and setup repair
     - +118.7 ps
     - 0
     - 23,788
     - 10.6%
     - 14,618 um2

The slack after repair is larger than the margin because the repair sizes all
cells together. Hold was not judged at this stage, since the clocks are still
ideal.
