Release 2.0 sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 492b7e5 with an empty build folder, on 2026-12-25, from 16:35 to 18:37 UTC (122 minutes).
It built every level from the RTL at the 1.2 GHz grade (period 0.8333 ns), the lane and the distributor side by side, then the top and revision B0 by the outline-shrink ECO, proved every routed netlist, wrote the hand-off views of both revisions with each mode's constraints at both grades, ran the sign-off command on the eight configurations (the partitions' four side by side, then the two grades of each top), ran the project's own checks on both revisions at both grades, and wrote the tables of spares.
It ended ``signoff: FAIL (open:lane_1200 open:distributor_1200 open:top_1200 open:top_b0_1200)``: every configuration of the 1.125 GHz grade gives SIGNOFF PASS, every own check passes, and the four configurations of the 1.2 GHz grade give SIGNOFF OPEN.

The routed DEF of every level and of B0 equalled the development build's byte for byte, and the pin tables that the run wrote equal those in handoff/ byte for byte.
The RTL is release 1.3's (``git diff 04185e1 -- rtl`` is empty), and ``LOST`` is built from it in every layout.
The commits after 492b7e5 add records, the figures script below and the pictures, and change nothing that ``make signoff`` runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - ``--release``
     - Setup at SS, hold at FF (ps)
     - Power, drop
   * - lane
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
     - +80.9, +6.1
     - 35.86 mW (11.23 mW without its macros), 0.42%
   * - distributor
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
     - +73.3, +3.9
     - 8.50 mW, 0.19%
   * - top (A0)
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - +50.2, +2.9
     - 94.10 mW, 1.03%
   * - top_b0 (B0)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - +54.5, +1.6
     - 94.08 mW, 1.03%
   * - lane_1200
     - SIGNOFF OPEN, 24 checks passed; open: bench, coverage, mutants, gatesim
     - not run
     - +25.4, +6.1
     - 37.41 mW (11.61 mW without its macros), 0.44%
   * - distributor_1200
     - SIGNOFF OPEN, 23 checks passed; open: bench, coverage, mutants, gatesim
     - not run
     - +55.8, +3.9
     - 9.00 mW, 0.21%
   * - top_1200
     - SIGNOFF OPEN, 24 checks passed; open: bench, coverage, mutants, gatesim, levels
     - not run
     - +21.0, +2.9
     - 94.92 mW, 1.06%
   * - top_b0_1200
     - SIGNOFF OPEN, 25 checks passed; open: bench, coverage, mutants, gatesim, levels
     - not run
     - +20.4, +1.6
     - 94.90 mW, 1.07%

Setup and hold are the worst of each run, func and shift.
The tops' power counts each lane at 20 mW, as both grades' limits do, and the distributor at its own run's power.
The drop is the larger of VDD and VSS.

Every open item of the 1.2 GHz grade comes from one run of the locked testbench.
At 0.8333 ns its ``timing`` run starts no block 76 or 77 cycles after the previous one, so its own check that the gaps reach both sides of the timing word rule fails, while all 43 blocks agree with the model (tb/README.rst).
Coverage, mutants and gate simulation need that run to pass, and the tops' ``levels`` check is open because the partitions' runs are.
These rows stand in tb/pending, and the bench stays as it is while it is locked.
Every other check of the grade passes: timing at every corner and mode, clocks, electrical, power and drop, DRC, LVS, equivalence, the frozen check of B0 and the goals, the outline windows among them.
``signoff run --release`` fails on any open item, so it was run on the four configurations of the 1.125 GHz grade only, beside the make run in the same clone and build, each in an output folder of its own, from 17:32 to 19:30 UTC.
The 1.2 GHz grade is therefore not signed off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - flat timing, 1.125 GHz
     - setup +64.6 ps at SS, hold +3.0 ps at FF
     - setup +57.2 ps, hold +1.6 ps
   * - flat timing, 1.2 GHz
     - setup +21.0 ps, hold +3.0 ps
     - setup +20.3 ps, hold +1.6 ps
   * - scan shift through every chain, four-state reset check (netlist)
     - pass
     - pass
   * - SLVT share
     - lane 20.6%, distributor 0.1%, top 13.5%
     - top 13.5%
   * - floorplan (placed utilization, pins, macros, layers, chains, plain squares)
     - pass; lane 53.8%, distributor 50.1%; largest plain square 10.75 um
     - pass; 9.75 um
   * - spare cells, and the check's three bad inputs
     - pass, the bad inputs fail
     - pass
   * - lane power against the top's count of 20 mW
     - 17.23 mW at 1.125 GHz, 17.61 mW at 1.2 GHz (logic and 3 x 2 mW)
     - as A0
   * - the lane power check's bad input
     - fails, as it must
     - 

From the run's log:

.. code-block:: text

   lane power: .../lane/report.json at 0.8888 ns: 35.86 mW, macros 24.62 mW, logic 11.23 mW, with 3 x 2.0 mW 17.23 mW against 20.00 mW
   lane power: .../lane_1200/report.json at 0.8333 ns: 37.41 mW, macros 25.81 mW, logic 11.61 mW, with 3 x 2.0 mW 17.61 mW against 20.00 mW
   own checks a0: PASS
   own checks b0: PASS

Proofs
------

Every routed netlist is EQUIVALENT to the RTL (lane, distributor, A0 and B0), and B0's to A0's, register by register (tools/logs/equivalence_2_0.txt).
The RTL equals release 1.3's, so no proof against release 1.3's RTL was needed.
B0's frozen check against A0 passed at both grades: no change to the logic or the kept pins, with 34 cells added and 4,541 moved in the shrink.

Releases 1.3 and 2.0
--------------------

Each level's figures at 1.125 GHz in release 1.3's run (04185e1) and this run.
The top's power rose by the count of each lane, 20 mW in place of 18.
The top's hold cells include 1,232 on the FFT inputs for flat timing (layout_1200.rst).

Written by runs/release_figures.py from the two builds' sign-off runs at 1.125 GHz and own checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
     - Hold cells
     - Utilization
     - Power (mW)
     - Drop
     - Wire (um)
   * - lane
     - 1.3
     - +24.1
     - +6.3
     - 24,070
     - 18.1%
     - 1,215
     - 55.8%
     - 35.71
     - 0.42%
     - 113,179
   * - 
     - 2.0
     - +80.9
     - +6.1
     - 24,311
     - 20.6%
     - 1,133
     - 56.2%
     - 35.86
     - 0.42%
     - 112,173
   * - distributor
     - 1.3
     - +76.1
     - +7.3
     - 25,411
     - 4.6%
     - 2,012
     - 56.8%
     - 8.56
     - 0.19%
     - 189,674
   * - 
     - 2.0
     - +73.3
     - +3.9
     - 24,836
     - 0.1%
     - 2,016
     - 56.7%
     - 8.50
     - 0.19%
     - 198,614
   * - top A0
     - 1.3
     - +43.5
     - +3.8
     - 17,691
     - 14.9%
     - 2,674
     - 72.7%
     - 86.17
     - 1.10%
     - 316,807
   * - 
     - 2.0
     - +50.2
     - +2.9
     - 18,897
     - 13.5%
     - 3,647
     - 72.9%
     - 94.10
     - 1.03%
     - 325,022
   * - top B0
     - 1.3
     - +26.3
     - +1.8
     - 17,719
     - 14.9%
     - 2,702
     - 80.7%
     - 86.16
     - 1.10%
     - 299,503
   * - 
     - 2.0
     - +54.5
     - +1.6
     - 18,931
     - 13.5%
     - 3,681
     - 81.0%
     - 94.08
     - 1.03%
     - 307,696

Worst paths
-----------

runs/signoff/NAME.txt holds, for each of the eight configurations, the verdict lines and the worst setup path at SS and hold path at FF of each mode, checked against the run's figures by runs/excerpts.py.
At 1.2 GHz the worst setup path of the lane is a rotator multiply from the read data (``read_data[71]`` to ``g_rotator[3]``, +25.4 ps), of the distributor an FFT input (``in_data[559]``, +55.8 ps), of A0 the loop filter's proportional product (``kp_product[0][6]`` to ``proportional[18]`` of lane 1, +21.0 ps) and of B0 the core-to-APB read into ``apb_prdata[13]`` under its bound of one core period (+20.4 ps, func and shift).
The worst hold at each top is on ``pclk`` into ``apb_prdata`` (+2.9 ps in A0, +1.6 ps in B0), beyond the APB clock's 300 ps of hold uncertainty.

Not checked
-----------

- The 1.2 GHz grade's bench, coverage, mutants and gate simulation, which stop on the bench's timing run (tb/pending). The same bench passes at 1.125 GHz on the same RTL and netlists.
- ``--release`` on the 1.2 GHz configurations, which cannot pass with open items.
- Sign-off's DRC samples windows of each die, and the rest are unchecked by the deck.
- Timing and power through the buffer macros rest on their typical-only model with a 10% derate and are estimates.

Release notes
-------------

This section stood in the README until release 2.1.

Release 2.0 was made from one clean ``make signoff`` at commit 492b7e5 in an empty build folder.
It adds a 1.2 GHz grade of the core clock (period 0.8333 ns) as a drop-in part: the same function cycle for cycle, the same outlines, pins and macro places in A0 and B0.
One layout of each level and revision is built at 0.8333 ns and signed off at both grades.

- At 1.125 GHz the lane, the distributor, the top (A0) and B0 give SIGNOFF PASS, every own check passes on both revisions, and ``signoff run --release`` passes on all four.
- At 1.2 GHz every check of lane_1200, distributor_1200, top_1200 and top_b0_1200 passes but the locked testbench's ``timing`` run and the coverage, mutant and gate simulation checks that need it, so they give SIGNOFF OPEN and **the 1.2 GHz grade is not signed off**. At 0.8333 ns that run's random gaps start no block 76 or 77 cycles after the previous one, so its own check that both sides of the timing word rule were reached fails, while every block agrees with the model; at 0.8888, 0.87, 0.85 and 0.80 ns, and with other seeds, it passes (tb/README.rst, tb/pending). The own checks, flat timing at 1.2 GHz among them, pass.

What changed from release 1.3:

- Every level is laid out again from the RTL at 0.8333 ns, so every mask changes. The outlines, the pin tables in ``handoff/``, the LEF footprints and the macro places are release 1.3's.
- ``LOST`` comes from the RTL's own logic in every layout. The RTL is release 1.3's, unchanged, and release 1.3's metal patch and its rebuild of release 1.2 left the tree.
- The constraints give each grade's period and FFT and lane budgets once (``constraints/grade.tcl``); every sign-off mode names its grade.
- The layout's constraints give the scan enables no setup budget at the core period, the lane's width is held at 68.256 um, the distributor's input register bands are eight rows, and the routed top gets 26 ps more hold on its FFT inputs for flat timing (runs/layout_1200.rst).
- The hand-off's port budgets count from the register nearest the mean clock arrival at every corner, and the hand-off holds each mode's SDC at each grade (``doc/integration.rst``).
- Both grades count each lane at 20 mW, and ``checks/lane_power.py`` holds the lane's runs to it (17.23 mW at 1.125 GHz, 17.61 mW at 1.2 GHz).
- Release 1.3's layouts timed at 1.2 GHz are recorded in runs/grade_1200.rst, and the grade's review in ``doc/design_review.rst`` (R7-1 to R7-8).

Release 1.3 is built from its own commit, as the README says.
