Cluster sign-off
================

The first whole run of the cluster, on the routed layout of commit
``33dd76b``, failed only on the checks that run the testbench, which did not
build at the time, and on the record. Once the testbench passed and caught
28 of 30 mutants, a whole run with ``--record`` on the same layout (commit
``be30263`` for the RTL and bench) gave SIGNOFF PASS. It took 33 minutes on
four cores.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  macros       7 of 7 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  rtl          6 of 6 items passed, 520 s
   PASS  crossings    2 of 2 items passed, 593 s
   PASS  electrical   13 of 13 items passed, 956 s
   PASS  parasitics   3 of 3 items passed, 957 s
   PASS  corners      11 of 11 items passed, 958 s
   PASS  slack        36 of 36 items passed, 958 s
   PASS  routing      5 of 5 items passed, 1002 s
   PASS  coverage     3 of 3 items passed, 1078 s
   PASS  power        3 of 3 items passed, 1216 s
   PASS  exceptions   3 of 3 items passed, 1365 s
   PASS  constrained  19 of 19 items passed, 1365 s
   PASS  clocks       10 of 10 items passed, 1365 s
   PASS  sdc          20 of 20 items passed, 1365 s
   PASS  bench        14 of 14 items passed, 1365 s
   PASS  ir           2 of 2 items passed, 1453 s
   PASS  gatesim      22 of 22 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 1965 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Cluster whole runs
   :header-rows: 1

   * - Run
     - Verdict
     - Failed checks
   * - Routed layout, bench not building
     - SIGNOFF FAIL
     - bench, coverage, mutants, gatesim, power, ir, record
   * - Same layout, bench passing
     - SIGNOFF PASS
     - none

The main figures: setup slack 43.3 ps, hold slack 6.4 ps, power 54.3 mW on
the workload with 4 mW per SRAM, static IR drop 0.39%, 20,017 synthesized
cells, 376,660 um of signal wire.

Two later whole runs, each the cluster's step of ``make signoff`` from a clean
checkout (commits ``0e1dc75`` and ``aa4bd92``), rebuilt the same layout to the
byte and ended SIGNOFF PASS with 28 checks, the record among them; the second
took 24 minutes on eight cores. Its mutant draws caught 29 of 30 and 19 of 20
in control logic.

Port budgets
------------

The cluster's configuration listed the catch-all port entry before
``result_out*``, and the first entry that matches binds, so sign-off held
``result_out`` to 0.6 ns outside where the constraints give 0.7 ns, and held
shift mode to the functional budgets. ``result_out*`` now comes first, both
functional entries are for ``func`` only, and shift has 4.0 ns each way, in
its constraints too. A timing run shows the ``result_out`` paths at the
0.7 ns budget::

   pass output_setup/func/SS: 0.081111 ns (at least 0), result_copy[1]$_SDFF_PP0_/QN to result_out[1]
   pass output_setup/func/TT: 0.1868 ns (at least 0), result_copy[1]$_SDFF_PP0_/QN to result_out[1]
   pass output_setup/func/FF: 0.24489 ns (at least 0), result_copy[1]$_SDFF_PP0_/QN to result_out[1]

The cluster's step of ``make signoff`` on commit ``b63935e`` gave SIGNOFF
PASS with 29 checks, the same figures as before and the layout the same.
