Release 1.1 sign-off run
========================

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a fresh clone of commit d174376 with an empty build folder.
It built the lane and the distributor side by side, then the top, revision B0 from the top's routed database, B0's equivalence proof and the hand-off views of both revisions, ran the sign-off command on the four configurations, and ran the project's own checks on both revisions.
It took 44 minutes, about 4 of them building, and wrote 11 GB.
The target ended ``signoff: PASS, every configuration signed off and every own check passed``.

The run recorded its figures (``--record``), because the distributor's hold margin and the top's mesh moved them: the distributor's setup slack from +92.6 to +74.9 ps, within a hair of the record check's 2% of the period (17.8 ps), and the top's cell area by 2.0%.
In this run the record check therefore reads ``N/A: 15 figures were written to runs/signoff.csv, not compared``; the file it wrote is committed, and the release runs below compared against it.
The hand-off pin tables it wrote are those already in handoff/, byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - Drop (limit)
     - Power
   * - lane
     - SIGNOFF PASS, 28 checks passed
     - +30.3, +5.7
     - 0.42% (1.0%)
     - 35.77 mW, 11.14 mW without its three macros
   * - distributor
     - SIGNOFF PASS, 27 checks passed
     - +74.9, +7.4
     - 0.18% (1.0%)
     - 8.58 mW
   * - top (A0)
     - SIGNOFF PASS, 29 checks passed
     - +22.0, +1.9
     - 0.94% VDD, 1.05% VSS (2.0%)
     - 86.09 mW
   * - top_b0 (B0)
     - SIGNOFF PASS, 30 checks passed
     - +22.0, +1.6
     - 0.94% VDD, 1.05% VSS (2.0%)
     - 86.09 mW

Setup is at SS and hold at FF, func mode, the worst of each run; each partition's drop is the worse rail (sign-off gives one figure a level).
At the top each lane counts at the 18.0 mW of the top's limits, and the distributor at its own run's 8.58 mW.
Lane, distributor, top and B0 added 1,153, 2,044, 2,940 and 3,016 hold cells; the router left no marker at any level.
B0's netlist was proven equal to A0's, register by register, with the five partitions compared at their pins (the proof's log is kept with the tools, in tools/logs/b0_equivalence_1_1.txt), and B0's frozen check passed with the 124 east pins as its only pin changes.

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
     - +22.0 ps, +2.5 ps (worst hold ``apb_pwdata[7]`` into the APB bridge; FFT inputs into the distributor +13.6 ps)
     - +22.0 ps, +0.8 ps (``apb_pwdata[9]``; FFT inputs +13.3 ps)
   * - SLVT share
     - lane 18.8%, distributor 2.0%, top 8.2%
     - top 8.1%
   * - skew between levels on clk, slow and fast (bound 262 ps)
     - 45.8 ps, 32.8 ps
     - 45.7 ps, 32.7 ps
   * - floorplan, largest plain square
     - pass, 10.50 um
     - pass, 9.75 um
   * - floorplan, placed utilization
     - lane 52.9%, distributor 49.7%, top 71.7%
     - as A0

Flat timing now reads each level's netlist and parasitics from its sign-off run and counts port budgets from the hand-off constraints' reference pins (flat_hold.rst).

Release runs
------------

``signoff run --release`` ran on each configuration of the same build, each with its own ``--out``: the lane and the distributor one after the other at ``-j 3``, started while ``make signoff`` ran B0's sign-off, and the top and B0 side by side at ``-j 5`` once it had ended.

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS distributor: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Each release run also passed the record check against the figures that ``make signoff`` had recorded, so the layouts and the runs repeated.
At a release only the design's own bench counts for mutants: the lane read 96.7% (control 85%), the distributor 96.7% (90%) and the top 93.3% (85%), over their bars.

Excerpts of each configuration's run, with the worst setup and hold paths of each mode and the release run's verdict, are in runs/signoff/.

Margins
-------

Hold at FF is met at the top with +1.9 ps (A0) and +1.6 ps (B0), and flat with +0.8 ps in B0, on APB inputs into the bridge's registers; the FFT inputs, which missed before, now have +13 ps.
Setup is met at every level with at least +22.0 ps.
The lane's power without its macros is 11.14 mW, under the 12 mW that the top's limits allow a lane's logic.

Repeated run
------------

A second ``make signoff SIGNOFF_ARGS="-j 12"`` ran in a fresh clone of commit 5398d12 with an empty build folder, on 2026-12-24.
That commit changes no input of any layout from d174376; it adds the proofs of the routed netlists (routed_equivalence.rst) to the target.
It ended ``signoff: PASS, every configuration signed off and every own check passed`` after 48 minutes, with SIGNOFF PASS for the lane (29 checks passed), the distributor (28), the top (30) and B0 (31): each run's record check passed against the figures of release 1.1's run, which it repeated to the last digit of its report (setup +30.3, +74.9, +22.0 and +22.0 ps; hold +5.7, +7.4, +1.9 and +1.6 ps; power 35.77, 8.58, 86.09 and 86.09 mW).
The proofs of the four routed netlists against the RTL passed, and flat timing read the same +22.0 ps of setup and +2.5 ps (A0) and +0.8 ps (B0) of hold.
Its hold reports at FF, split by clock, give the least hold of each:

.. list-table::
   :header-rows: 1

   * - Clock (hold uncertainty)
     - Top A0, sign-off
     - Top B0, sign-off
     - Flat A0
     - Flat B0
   * - pclk (300 ps)
     - +1.9, ``apb_pwdata[7]``
     - +1.6, ``apb_pwdata[9]``
     - +2.5, ``apb_pwdata[7]``
     - +0.8, ``apb_pwdata[9]``
   * - clk (8 ps)
     - +4.3, ``u_regs.window_delay[3]``
     - +4.1, ``u_regs.grid_register[1].codes[19]``
     - +4.4, ``u_regs.window_delay[36]``
     - +4.1, ``u_regs.grid_register[1].codes[19]``

Release notes
-------------

This section stood in the README until release 2.1.

Release 1.1 was made from one clean ``make signoff`` at commit d174376 in an empty build folder: the lane, the distributor, the top (A0) and B0 all give SIGNOFF PASS, every own check passes on both revisions, and ``signoff run --release`` passes on all four configurations of that build.
It contains what release 1.0 contains, with these changes:

- The partitions' supply pins are the pieces of their straps where the top's straps land: for a lane, the M5 pieces under the top's M6 straps; for the distributor, the M6 pieces under the top's M7 straps. One setting gives both the top's straps and the pins (runs/landings.rst). Release 1.0's 'tool:' rows had described the drop check wrongly; with the new pins the top's drop check passes and the rows are gone.
- The top's M8 straps stand at half the M9 pitch (5.4 um), which halved the top's drop to 0.94% on VDD and 1.05% on VSS (runs/mesh_m8.rst). The M9 straps, the block's supply pins, are unchanged.
- The top's limits count each lane at 18.0 mW for power and drop, and the top's power is 86.09 mW.
- The distributor's layout keeps 6 ps more hold on its FFT inputs than sign-off asks, and the top's routed hold floor is 5 ps, for the steps to the flat netlist and to sign-off measured on the FFT inputs (runs/flat_hold.rst, runs/landings.rst).
- Flat timing reads each level's netlist and parasitics from its sign-off run and counts port budgets from the hand-off constraints' reference pins (runs/flat_hold.rst).
- The report excerpts take each mode's path of least slack and check it against the run's figure; ``make signoff`` creates the build folder in a fresh checkout.

The hand-off views of both revisions (``make handoff_top``) come from this run; the pin tables in ``handoff/`` are unchanged from release 1.0, and the supply pins of the partitions inside the block are new (``doc/integration.rst``).

Since release 1.1
-----------------

This section stood in the README until release 2.1.

These change no layout and no figure of release 1.1; a clean ``make signoff`` at commit 5398d12 repeated all of them.

- ``make signoff`` proves each level's routed netlist and B0's equal to the RTL (runs/routed_equivalence.rst).
- The A0 own checks hold the partitions' timing views corner against corner, so that a fast view can't carry slow delays (runs/view_corners.rst).
- Sign-off's DRC checks a sample of each die's windows; further draws of the sample on the repeated run's build passed at every level and brought the windows checked to 76% of the lane, 79% of the distributor, 38% of A0's top and 37% of B0's (runs/drc_review.rst). The rest of the windows are unchecked by the deck.
- Each note of the sign-off command's notes on closing at version 1.6d that concerns the kit or every kit is set against the file of the flow that follows it (runs/closing_notes.rst); no run was made for it.
