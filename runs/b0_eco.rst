Revision B0, the outline shrink of the routed top
=================================================

Revision B0 gives up the east tenth of the block.
It starts from A0's signed-off routed database and changes it by an ECO, so that A0's RTL and flow stay as they are and both revisions are built side by side (``build/top`` and ``build/top_b0``).
You build B0 with ``make b0``, prove it against A0 with ``make b0_equivalence``, and hold it to its outline, pins and channel limit with ``make b0_check``.

What the ECO does
-----------------

The outline stage (``eco/outline.tcl``) moves the east edge to 0.9 of A0's width, floored to the site grid, and cuts the core, the rows and the tracks with it.
The 124 east pins move onto the new edge on their layer, with their shape and y, in their order.
The power grid is built again by the top's own grid script, so that west of the edge it comes out as in A0, and an end cap goes on the new end of every cut row.
The cells beyond the edge (the APB bridge, the register file, the reset synchronizers, the core reset register, their tree, hold and port buffers) are squeezed into the room between lane 3 and the new edge, which spans the lane row and the east ends of both strips.
A region named ``control`` replaces A0's over that room, and the room is legalized with every other cell locked.
The partitions do not move.

The route stage (``eco/route.tcl``) routes the nets that lost their wires around A0's wires, repairs setup and hold on extracted wires as A0's routing stage does, fills the rows and writes the final database, DEF, netlist and SPEF.
The detailed router keeps the wires that are there, so only the changed nets and a few neighbours are routed again.

Results
-------

The run below is B0 on A0 of commit 039ce28 (348.624 x 157.41 um), with ``make b0 b0_check b0_equivalence``. The clean sign-off run of release 1.0 (runs/release.rst) built B0 again at the top's pinned thread count and gave the same figures.
The outline stage took 2 s, the route stage 11 s and the GDS 15 s, 42 s in all.

.. code-block:: text

   b0: die 348.624 x 157.410 um, east edge moves from 348.624 to 313.740
   b0: room for the control logic from x = 305.856 to 313.740
   b0: removed 874 taps beyond the edge, 4025 cells to move
   b0: moved 124 east pins by -34.884 um
   b0: 5134 nets to route, 15569 nets keep A0's wires
   b0: 0 gcells over capacity
   layout: b0_unrepaired fast          180.0        0.0      -15.2      -66.6
   b0: 0 routing markers
   b0: 63 of A0's 15569 routed nets changed

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - die (um)
     - 348.624 x 157.41
     - 313.740 x 157.41
   * - die area (um2)
     - 54,876.9
     - 49,385.8 (0.900 of A0)
   * - utilization of the core
     - 72.5%
     - 80.6%
   * - top cells without taps and fillers
     - 17,338
     - 17,420
   * - SLVT share
     - 11.1%
     - 11.1%
   * - hold cells
     - 2,675
     - 2,757
   * - setup WNS at SS, flow on extracted wires (ps)
     - +35.0
     - +35.1
   * - hold WNS at FF, flow on extracted wires (ps)
     - +3.3
     - +3.0
   * - setup slack at SS, sign-off (ps)
     - +45.5
     - +45.6
   * - hold slack at FF, sign-off (ps)
     - +0.9
     - +0.3
   * - gcells over capacity, router markers
     - 0, 0
     - 0, 0
   * - signal wire length (um)
     - 317,538
     - 300,123
   * - static drop, the project's own check, VDD and VSS
     - 1.31%, 1.61%
     - 1.31%, 1.61%

A0's sign-off figures come from a timing run of the sign-off command on the same database.
Sign-off's frozen check counts 82 cells added (hold cells), none resized, 4,266 moved and 5,144 nets routed again, and finds no other change of logic and no pin moved but the 124 on the east edge.
The worst hold end at FF in B0 is a scan path between two APB read data registers (+0.3 ps), where the 300 ps of hold uncertainty on pclk asks for long chains of hold cells.
The drop is the same in both revisions because its worst points lie on rails under the top's cells far from the east edge (x = 157.5 um on VDD, 0.5 um on VSS), and B0 keeps every bump west of its edge.

The netlist proof holds B0's final netlist equal to A0's, register by register, with the scan enable and test mode free, so the chains are compared too (12,047 compare points, 5 partitions compared at their pins).
``make b0_check`` (then a script of its own, now the floorplan check's B0 mode) found the outline at 313.740 x 157.410 um, 1,291 pins kept, 124 east pins moved by -34.884 um in their order, all 1,645 control cells in the room, and 9.75 um as the widest plain area (a channel between lanes) against the 12 um limit.
It failed, as seen, on a DEF with one FFT pin moved by a site and one register file cell placed at x = 100, and on A0's own DEF in place of B0's.
The scan shift simulation of all 21 chains of B0's netlist (``checks/scan_shift.py`` with A0's stitching record) and the four-state reset simulation of the routed netlists (``checks/reset_xcheck.py --gates``) both pass, the latter with 16,080 samples of 42 controls and none unknown.

Sign-off
--------

The whole sign-off run of ``signoff/top_b0.toml`` took 18 min 16 s at ``-j 6`` and gave SIGNOFF FAIL, with 27 checks passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 102 s
   PASS  slack        42 of 42 items passed, 121 s
   PASS  routing      6 of 6 items passed, 304 s
   ERROR power        0 of 1 items passed, 331 s
           error run: macro.report: there is no file build/signoff/lane/report.json
   PASS  lvs          7 of 7 items passed, 399 s
   PASS  drc          3 of 3 items passed, 1089 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL top_b0 (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: antenna, rebuilt, faults

The lane's own sign-off run was being repeated during this run, so its report was missing.
Run again with ``--only power,ir,levels`` once it was there, power passed (156.97 mW) and the other two failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 256 s
           fail drop/VDD: 5.7453 % (at most 2), 40.2 mV at u_lane1 (115.644, 92.34)
           fail drop/VSS: 4.815 % (at most 2), 33.7 mV at u_lane0 (37.26, 92.34)
   FAIL  levels       0 of 2 items passed, 0 s
           fail trb_lane: build/signoff/lane/report.json says FAIL
           fail trb_distributor: build/signoff/distributor/report.json says FAIL

The drop check then read the partitions' current at their pin shapes' centres, which the whole straps put at the partitions' mid-height, as for A0 (this record first said, wrongly, that it put each partition's power on one node at its centre); with the supply pins at the top's landings B0 reads 1.76% on VDD and 1.54% on VSS and passes (landings.rst).
The levels check follows the partitions' own runs, which had not passed on the current outline when B0 was judged.
The record check needs a row for ``top_b0`` in ``runs/signoff.csv``, which a run with ``--record`` writes.

Later runs
----------

The recorded run that followed, with the partitions' own runs passing, gave SIGNOFF OPEN with the drop check alone open, under the 'tool:' row ``top_b0:ir``, and the clean run of release 1.0 repeated it (runs/release.rst).
Flat timing of B0 across the three levels now runs among B0's own checks: +17.3 ps of setup at SS and +2.0 ps of hold at FF.

The development runs on the first A0 outline (333.936 x 160.92 um, B0 300.510 x 160.92 um) used the same scripts unchanged and gave +27.3 ps of setup and +3.6 ps of hold at sign-off, no DRC error and 1.94% and 1.79% of drop.
