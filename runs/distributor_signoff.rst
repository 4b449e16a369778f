Distributor sign-off
====================

The whole sign-off command ran on the routed distributor of commit 533a585 (SELECT_REACH 28), with ``-j 6 --record``.
It gave SIGNOFF PASS, with 26 checks passed and 8 not applicable (no frozen start, no macro, no antenna rules in the kit, no rebuilt views, no hardened block inside, no goals, no faults, and the record written for the first time).
An earlier run on commit 45bd258 could not run its ``rtl`` check, because the RTL reader was killed at 40 GB on the plane's 32-bit modulo (see the record of the first synthesis).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  electrical   13 of 13 items passed, 115 s
   PASS  slack        30 of 30 items passed, 116 s
   PASS  corners      11 of 11 items passed, 116 s
   PASS  equiv        5 of 5 items passed, 146 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  rtl          5 of 5 items passed, 170 s
   PASS  crossings    2 of 2 items passed, 199 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  clocks       10 of 10 items passed, 276 s
   PASS  constrained  19 of 19 items passed, 276 s
   PASS  sdc          20 of 20 items passed, 278 s
   PASS  routing      6 of 6 items passed, 320 s
   PASS  bench        14 of 14 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 514 s
   PASS  drc          3 of 3 items passed, 596 s
   PASS  gatesim      22 of 22 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  power        3 of 3 items passed, 632 s
   PASS  ir           2 of 2 items passed, 681 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_bins_per_cycle=32 bench_loop_latency_cycles=12 synth_cells=21733 die_area_um2=5475 core_area_um2=5325 cell_area_um2=3112 wire_length_um=1.9368e+05 power_mw=8.5774 period_ns=0.8888 setup_slack_ns=0.072906 hold_slack_ns=0.008212 timed_endpoints=7812 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS distributor: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, func
     - +72.9 ps
   * - hold slack, FF
     - +8.2 ps
   * - clock insertion, SS / skew
     - 148 ps / 9.1 ps
   * - port skew
     - 5.0 ps
   * - clock-pin slew at TT
     - 26.2 ps
   * - static IR drop
     - 0.19% (1.35 mV), limit 1.0%
   * - power on the workload
     - 8.6 mW
   * - utilization after routing
     - 58.7% (51.9% at placement)
   * - coverage, lines / branches
     - 100% / 100%
   * - mutants caught, all / control
     - 93.3% / 90.0%

Notes and what is unchecked
---------------------------

The DRC deck ran on 36 of the die's 56 windows of 10 um, and 25,348 markers lie in rules that stock blocks break too.
LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
Four mutants survived: a plane's clock-gate test enable stuck at 1, one input position of one plane's select stuck at 0, and the valid and reset terms of plane 0's D2 gate enable.
The second showed that the bench's maps never steered that output from that position with the bit set.
The grid run now sweeps every code over every output, and a mutants run of the distributor's draw catches it (29 of 30); the other three change nothing at the ports (tb/README.rst).
