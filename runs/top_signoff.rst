Top sign-off
============

The whole sign-off command ran on the routed top of commit 9b8e6bd, which added the FFT input ECO (flow/top/eco.tcl), with the lane's and the distributor's passing runs in build/signoff, ``-j 6 --record``.
It gave SIGNOFF OPEN: 28 checks passed, 5 were not applicable, and the drop check alone is open, under its 'tool:' row in signoff/pending.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  crossings    9 of 9 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  slack        42 of 42 items passed, 155 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  routing      6 of 6 items passed, 264 s
   PASS  bench        15 of 15 items passed, 280 s
   PASS  power        4 of 4 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  macros       11 of 11 items passed, 327 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 345 s
   PASS  constrained  19 of 19 items passed, 345 s
   PASS  sdc          21 of 21 items passed, 346 s
   PASS  rtl          7 of 7 items passed, 390 s
   OPEN  ir           0 of 2 items passed, 429 s
   PASS  gatesim      22 of 22 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 947 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, func
     - +27.2 ps
   * - hold slack, FF
     - +8.2 ps
   * - flat timing of the three routed levels (checks/flat_timing.tcl)
     - setup +16.4 ps at SS, hold +7.7 ps at FF
   * - static drop, the project's own check (checks/top_ir.py), macros at 2 mW
     - 1.94% on VDD, 1.79% on VSS, limit 2.0%
   * - static drop, sign-off's check with each partition as one point load
     - 6.1% on VDD, 5.2% on VSS (open, see top_ir.rst)
   * - SLVT share (checks/levels_report.py)
     - lane 17.5%, distributor 1.3%, top 14.8%
   * - clock insertion and skew of the top's own registers, SS
     - 384 ps mean, 73 ps spread
   * - scan shift of all 21 chains (checks/scan_shift.py)
     - pass
   * - four-state reset simulation (checks/reset_xcheck.py)
     - pass, no control output unknown

Notes and what is unchecked
---------------------------

The top is timed by the partitions' Liberty views, as the command does; the flat timing of all three levels stands beside it.
The DRC deck ran on 116 of the die's 578 windows of 10 um.
LVS traced the GDS to the cells' and partitions' pins and checked nothing inside the partitions, whose own runs passed on the same GDS.
Timing and power through the block buffer SRAMs rest on their typical-only model and are estimates.
