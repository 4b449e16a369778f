Lane sign-off
=============

The whole sign-off command ran on the routed lane of commit 7866597 (the lane's RTL and layout as in commit a139e41, the testbench with the access-phase bridge), with ``-j 6 --record``.
It gave SIGNOFF PASS, with 27 checks passed and 7 not applicable (no frozen start, no antenna rules in the kit, no rebuilt views, no hardened block inside, no goals, no faults, and the record written for the first time).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  macros       7 of 7 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   13 of 13 items passed, 135 s
   PASS  slack        36 of 36 items passed, 135 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  crossings    2 of 2 items passed, 187 s
   PASS  routing      6 of 6 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 315 s
   PASS  power        3 of 3 items passed, 331 s
   PASS  exceptions   3 of 3 items passed, 363 s
   PASS  constrained  19 of 19 items passed, 363 s
   PASS  clocks       10 of 10 items passed, 363 s
   PASS  sdc          20 of 20 items passed, 363 s
   PASS  bench        14 of 14 items passed, 364 s
   PASS  ir           2 of 2 items passed, 382 s
   PASS  gatesim      22 of 22 items passed, 532 s
   PASS  rtl          7 of 7 items passed, 541 s
   PASS  drc          3 of 3 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 622 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_bins_per_cycle=32 bench_loop_latency_cycles=12 synth_cells=21149 die_area_um2=7743.6 core_area_um2=7698.2 cell_area_um2=3498.3 wire_length_um=1.1393e+05 power_mw=35.728 period_ns=0.8888 setup_slack_ns=0.0213 hold_slack_ns=0.007961 timed_endpoints=13176 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, func
     - +21.3 ps
   * - hold slack, FF, func and shift
     - +8.0 ps
   * - clock insertion, SS / skew
     - 170 ps / 16.5 ps
   * - port skew
     - 7.8 ps
   * - clock-pin slew at TT
     - 22.5 ps
   * - static IR drop
     - 0.15% (1.06 mV), limit 1.0%
   * - power on the workload
     - 35.7 mW, of which the macros 24.6 mW
   * - utilization after routing
     - 56.9% (53.8% at placement)
   * - coverage, lines / branches
     - 99.8% / 99.7%
   * - mutants caught, all / control
     - 96.7% / 85.0%
   * - DRC markers judged / of rules that stock blocks break
     - 0 / 29,047

Notes and what is unchecked
---------------------------

Timing through the three ``fakeregfile_128x64`` macros rests on their typical-only view with a 10% derate and is an estimate, and so is their share of the power and IR drop.
The DRC deck ran on 36 of the die's 84 windows of 10 um.
LVS traced the GDS's metal and vias to the cells' pins, with the macros as black boxes, and extracted no device.
The ``rtl`` check proved 9,068 of 9,848 compare points; the other 780, inside the rotators' products, rest on 20,000 random cycles.
Four mutants survived (the bars allow for some): a clock gate's test enable inverted, which no functional test reaches, the ramp generator's and a rotator's reset taken out of a clock gate's enable, and the band-edge window gate held open.
The last three only change registers while their outputs are not valid, which the testbench does not judge because the specification gives those outputs no value.
