Release 1.0 sign-off run
========================

``make signoff SIGNOFF_ARGS="-j 6"`` ran in a fresh clone of commit 1411195 with an empty build folder.
It built the lane and the distributor side by side, then the top, revision B0 from the top's routed database, B0's equivalence proof and the hand-off views of both revisions, ran the sign-off command on the four configurations, and ran the project's own checks on both revisions.
Building took about 6 minutes and the four sign-off runs about 75.
The target ended ``signoff: FAIL (signoff:top signoff:top_b0)``, because the top of either revision gives SIGNOFF OPEN and only SIGNOFF PASS is signed off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - Open or failed
   * - lane
     - SIGNOFF PASS, 29 checks passed
     - +22.0, +6.2
     - none
   * - distributor
     - SIGNOFF PASS, 28 checks passed
     - +92.6, +6.0
     - none
   * - top (A0)
     - SIGNOFF OPEN, 29 checks passed
     - +45.5, +0.9
     - ir: 5.75% on VDD, 4.81% on VSS, under the 'tool:' row top:ir
   * - top_b0 (B0)
     - SIGNOFF OPEN, 30 checks passed
     - +45.6, +0.3
     - ir: 5.75% on VDD, 4.82% on VSS, under the 'tool:' row top_b0:ir

B0's frozen check passed with the 124 east pins as the only pin changes, and its goals (die area at most 0.9 of A0's, A0's height) passed.
The record check passed on every configuration against runs/signoff.csv, which the recorded runs before this one wrote, so the layout repeated exactly at the pinned thread counts.

This record first said that the drop check places each partition's whole power on one M1 node at the partition's centre (``u_lane1,VDD,M1,115.6440,92.3400`` in its voltage file), and that the figure judged the check's model, not the grid.
That was wrong: the node is joined to the centre of every shape of the partition's supply pin, and the pins were whole M5 and M6 straps, so each strap's current entered at its mid-height and crowded the top's landings there (23.4 of u_lane1's 51 mA crossed the one M6 row at y = 93.21 um).
The figure judged the grid as the abstracts offered it; with the supply pins at the top's landings the check passes (landings.rst).
The project's own drop check spreads each partition's current over its supply pins and reads 1.313% on VDD and 1.609% on VSS in both revisions, against the top's 2.0%.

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
     - +17.3 ps, +0.2 ps
     - +17.3 ps, +2.0 ps
   * - drop at the top, VDD and VSS
     - 1.313%, 1.609%
     - 1.313%, 1.609%
   * - SLVT share
     - lane 18.3%, distributor 3.9%, top 11.1%
     - top 11.1%
   * - skew between levels on clk, slow and fast (bound 262 ps)
     - 40.9 ps, 25.1 ps
     - 40.9 ps, 25.1 ps
   * - floorplan, largest plain square
     - pass, 11.25 um
     - pass, 9.75 um

B0's netlist was proven equal to A0's, register by register, with the five partitions compared at their pins (the proof's log is kept with the tools, in tools/logs/b0_equivalence.txt), and both hand-off runs wrote every view.

Release runs
------------

``signoff run --release -j 4`` ran on each configuration of the same build.
The lane and the distributor gave SIGNOFF PASS.
The top gave ``SIGNOFF FAIL top (not signed off): 29 passed; failed: ir`` and B0 ``SIGNOFF FAIL top_b0 (not signed off): 30 passed; failed: ir``, because a release admits no open row, and the drop check's 'tool:' rows are the only items that stop them.
At a release the extra bench with the clock gate checks does not count: the lane's mutants then read 96.7% (control 85%) and the distributor's 96.7% (90%), both over their bars.

Excerpts of each configuration's run, with the worst setup and hold paths of each mode, are in runs/signoff/.
Flat hold at A0 (+0.2 ps) and sign-off hold at B0 (+0.3 ps) are met with little to spare.

Release notes
-------------

This section stood in the README until release 2.1.

Release 1.0 contains both revisions of the block: the RTL and its testbench, the constraints of both modes, the flow that builds every level from the RTL and B0 from A0 by a scripted ECO, the sign-off configurations, and the hand-off views of the chip top that ``make handoff_top`` writes (GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF, the SDC of each mode and the pin tables in ``handoff/``).
The integration notes (``doc/integration.rst``) cover both revisions.
The lane and the distributor signed off, and the top of both revisions gave SIGNOFF OPEN on the drop check alone.
