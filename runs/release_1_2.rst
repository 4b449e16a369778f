Release 1.2 sign-off run
========================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a fresh clone of commit 6213a0b with an empty build folder, on 2026-12-25.
It built every level with its spare cells (spares.rst), revision B0 from the top's routed database, the proofs of the routed netlists and of B0, and the hand-off views of both revisions, ran the sign-off command on the four configurations, the project's own checks on both revisions, and wrote the tables of spares.
It took 50 minutes, wrote 11 GB and ended ``signoff: PASS, every configuration signed off and every own check passed``.

The run recorded its figures (``--record``), because the spares and the new layouts moved them, so its record check reads N/A, and the release runs below compared against what it wrote.
An earlier run of the same commit, in a clone that lay where the sign-off command finds no lock to compare, built the same netlists (the routed netlists of every level and of B0 were equal byte for byte), gave SIGNOFF PASS with the lock check N/A on all four configurations and passed every own check and all four release runs. It is not the run of record, because its lock check did not run.
The hand-off pin tables that the run wrote are those in handoff/, byte for byte.
The hand-off netlist of each revision names the top's 494 spare cells, and its GDS is merged from the routed DEF, which places them, and from the partitions' GDS, which hold their own.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - Power
   * - lane
     - SIGNOFF PASS, 28 checks passed
     - +24.1, +6.3
     - 35.71 mW, 10.98 mW without its three macros
   * - distributor
     - SIGNOFF PASS, 27 checks passed
     - +76.1, +7.3
     - 8.56 mW
   * - top (A0)
     - SIGNOFF PASS, 29 checks passed
     - +43.7, +3.7
     - 86.17 mW
   * - top_b0 (B0)
     - SIGNOFF PASS, 30 checks passed
     - +43.8, +1.9
     - 86.15 mW

Setup is at SS and hold at FF, func mode, the worst of each run.
At the top the least hold is on ``pclk``, whose uncertainty is 300 ps: +3.7 ps from ``u_apb_bridge.apb_prdata[1]`` to ``apb_prdata[7]`` in A0, +1.9 ps from ``apb_pwdata[9]`` in B0.
On ``clk`` it is +5.2 ps in A0 (``scan_in[19]`` into a loop filter product register) and +3.2 ps in B0 (into ``u_regs.sel[73]``).
The layout flow's own stages added 1,215, 2,012, 2,674 and 2,702 hold cells at the lane, the distributor, the top and B0, and the router left no marker at any level.

Spares
------

The spare check passed on all four routed databases, and its three bad inputs each failed it as they must (``spares cases: PASS, the check failed on every bad input``).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups, cells
     - Spare area
     - Farthest register from a group
     - Spare flop clocks against the registers within reach
     - Leakage at SS
   * - lane
     - 12, 228
     - 27.12 um2, 0.35% of the core
     - 25.7 um
     - -1.5 to +16.1 ps
     - 2.40 uW
   * - distributor
     - 9, 162
     - 18.90 um2, 0.34%
     - 25.1 um
     - +0.6 to +3.1 ps
     - 1.69 uW
   * - top A0
     - 26, 494
     - 58.76 um2, 0.11%
     - 24.8 um
     - -2.5 to +37.4 ps
     - 5.20 uW
   * - top B0
     - 26, 494
     - 58.76 um2, 0.12%
     - 21.6 um
     - -2.5 to +37.7 ps
     - 5.20 uW

The reach is 30 um, and the clock figures are arrivals at SS against the mean of the registers of the same clock within the reach.
The top's latest spare flops are those of the output staging strips, whose own registers all sit behind clock gates, so their free-running leaves are farther off.
At the top 45 spare flops run on ``clk`` and 7 on ``pclk``, in the groups near the APB bridge.
The tables are in handoff/spares/, written by the check from this run's databases.
runs/lane_spares.png, distributor_spares.png, top_spares.png and top_b0_spares.png show the groups alone with the macros (``make spare_picture``), and the routed pictures of every level (runs/\*_routed.png) are drawn from the same routed DEF files, which the earlier run of this commit wrote byte for byte the same.

Chains, hold cells and power
----------------------------

Each lane chain holds 775 flops (769 in release 1.1), each distributor chain 818 (809), the top's ``clk`` chains 1,185 each (1,162 and 1,163) and its ``pclk`` chain 80 (73), and every chain shifted with no wrong bit in the scan shift check.
The chain links through the spares took hold cells like the rest: hold cells at scan inputs went from 649 to 702 in the lane, 16 to 22 in the distributor and 994 to 1,082 at the top, against release 1.1's run.
The workload's power moved by -0.05 mW in the lane, -0.02 mW in the distributor and +0.07 mW at the top.
In sign-off's power runs at TT, whose per-instance table (``power/instances.tsv``) gives each cell, the spares draw 34.4 uW in each lane, 25.6 uW in the distributor and 65.1 uW at the top, nearly all of it the spare flops' internal power on the running clock, with 0.27, 0.18 and 0.58 uW of leakage.
For the whole block that is 0.23 mW of its workload power.

What the proofs do with the spares
----------------------------------

Read from each proof's own report:

- Sign-off's ``equiv`` compared 3,090 registers' next states in the lane against 3,076 in release 1.1's run, and 1,623 against 1,618 in the distributor, while its clock and reset items still count 3,076 and 1,618, the levels' own registers. Its report names no register, so it does not say which spare flops are among the extra next states. Sign-off's ``rtl`` counts the same registers. Both passed at every level.
- The project's proof of each routed netlist against the RTL leaves registers free and compares outputs and macro pins with ``scan_en`` held at 0. Its report counts 24 more stores in the lane's netlist than in the RTL (3,142 against 3,118), 18 more in the distributor's (1,656 against 1,638) and, at the top, 2,501 against 2,500 where release 1.1's netlist, rebuilt from commit c94483b in a scratch folder, had 2,449, so 52 more (tools/logs/equivalence_1_2.txt). These are the spare flops, which reach no compared point while ``scan_en`` is 0; the spare gates and ties reach none either.
- B0's proof against A0's routed netlist pairs registers by name and compares them one to one: 2,501 stores on each side, the 52 spare flops among them, so B0 carries every spare of A0 unchanged.
- B0's frozen check, which keeps A0's logic and pins, passed with the spares moved: their places are not frozen, their cells and connections are.

Figures that moved
------------------

The recorded figures that the spares and the new layouts moved, against release 1.1's record:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - distributor
     - top A0
     - top B0
   * - setup slack (ps)
     - 30.3 to 24.1
     - 74.9 to 76.1
     - 22.0 to 43.7
     - 22.0 to 43.8
   * - hold slack (ps)
     - 5.7 to 6.3
     - 7.4 to 7.3
     - 1.9 to 3.7
     - 1.6 to 1.9
   * - cell area (um2)
     - +6.5 (+0.19%)
     - +24.9 (+0.80%)
     - +27.0 (+1.11%)
     - +23.6 (+0.96%)
   * - timed end points
     - +48
     - +36
     - +104
     - +104
   * - wire length
     - +0.17%
     - +0.27%
     - +1.85%
     - +1.84%
   * - power (mW)
     - 35.77 to 35.71
     - 8.58 to 8.56
     - 86.09 to 86.17
     - 86.09 to 86.15
   * - synthesized cells
     - unchanged
     - unchanged
     - 10,773 to 10,665
     - 10,773 to 10,665

The top's synthesis reads the partitions' timing views, which the spares inside them changed, so it came out 108 cells smaller.
The top's setup gained 21.7 ps from its tree built without skew on purpose (spares.rst), and the lane lost 6.2 ps.

Own checks
----------

Both ``own checks a0: PASS`` and ``own checks b0: PASS``.

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - scan shift, every chain
     - 21 top chains and the partitions' chains, 0 wrong bits
     - 21 top chains, 0 wrong bits
   * - four-state reset, 16,080 samples of 42 controls
     - 0 unknown on the RTL and on the routed netlists
     - 0 unknown on the routed netlists
   * - flat timing, setup at SS and hold at FF
     - +23.7 ps, +3.4 ps (``apb_pwdata[4]`` into the APB bridge)
     - +23.7 ps, +1.3 ps (``apb_pwdata[9]``)
   * - SLVT share
     - lane 18.1%, distributor 4.6%, top 14.9%
     - top 14.9%
   * - skew between levels on clk, slow and fast (bound 262 ps)
     - 27.7 ps, 13.5 ps
     - 27.6 ps, 13.6 ps
   * - floorplan, largest plain square
     - pass, 11.50 um
     - pass, 9.75 um
   * - floorplan, placed utilization, spares counted
     - lane 53.3%, distributor 50.0%, top 71.8%
     - as A0
   * - spares
     - pass at every level, and on the three bad inputs
     - pass

The spares are LVT, so they lower the SLVT share by their count.
The share rose at the top (8.2% to 14.9%) and in the distributor (2.0% to 4.6%) because repair in the new layouts swapped more cells to SLVT, and it stays far under 28%.

Release runs
------------

``signoff run --release`` ran on each configuration of the same build, each with its own ``--out``: the lane at ``-j 3`` while ``make signoff`` ran the distributor's sign-off, the distributor after it at ``-j 3``, and the top and B0 side by side at ``-j 4`` once ``make signoff`` had ended.

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS distributor: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Each release run also passed the record check against the figures that ``make signoff`` had recorded, and the lock check.
At a release only the design's own bench counts for mutants: the lane read 96.7% (control 85%), the distributor 96.7% (90%) and the top 93.3% (85%), over their bars.
Excerpts of each configuration's run, with the worst setup and hold paths of each mode and the release run's verdict, are in runs/signoff/.

Release notes
-------------

This section stood in the README until release 2.1.

Release 1.2 was made from one clean ``make signoff`` at commit 6213a0b in an empty build folder: the lane, the distributor, the top (A0) and B0 all give SIGNOFF PASS, every own check passes on both revisions, and ``signoff run --release`` passes on all four configurations of that build.
It is the base for metal-only changes: every level of both revisions carries spare cells, and its routed databases are the start of the next change's frozen check.
It contains what release 1.1 contains, with these changes:

- Every level carries groups of spare cells, LVT, each with tie cells, inverters, buffers, two-input gates, an AOI and an OAI gate, an XOR gate, a full adder (not in the distributor) and two scan flops, so that every register has a group within 30 um (the specification's section on spare cells; runs/spares.rst). The flow inserts them after global placement, and the RTL is unchanged.
- The spare flops are in the scan chains, and join the ungated clock after the tree is built, so they don't steer the tree builder.
- The top's clock tree is built without skew on purpose, as the partitions' always were, because with a bound of 20 ps the loop filters' product registers came out early and the top missed its global route floor in two of four trials (runs/spares.rst).
- ``make signoff`` runs the spare check (``checks/spares.tcl``) on every level of both revisions, with three bad inputs that must fail it, and writes the tables of spares into ``handoff/spares/``. The integration notes (``doc/integration.rst``) say how a metal-only change uses them.

The hand-off views of both revisions carry the spares, and the pin tables in ``handoff/`` are unchanged.

.. list-table::
   :header-rows: 1

   * - Spares
     - Lane (each of 4)
     - Distributor
     - Top A0
     - Top B0
   * - groups, cells
     - 12, 228
     - 9, 162
     - 26, 494
     - 26, 494
   * - area, share of the core
     - 27.12 um2, 0.35%
     - 18.90 um2, 0.34%
     - 58.76 um2, 0.11%
     - 58.76 um2, 0.12%
   * - farthest register from a group (reach 30 um)
     - 25.7 um
     - 25.1 um
     - 24.8 um
     - 21.6 um
   * - leakage at SS
     - 2.40 uW
     - 1.69 uW
     - 5.20 uW
     - 5.20 uW
   * - spare flops and their clock against nearby registers
     - 24, -1.5 to +16.1 ps
     - 18, +0.6 to +3.1 ps
     - 45 on clk, 7 on pclk, -2.5 to +37.4 ps
     - as A0, -2.5 to +37.7 ps


The block holds 83 groups and 1,568 spare cells in all; the tables are in ``handoff/spares/``, and runs/lane_spares.png, runs/top_spares.png and their kin show where the groups are.
