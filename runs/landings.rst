Supply pins at the top's landings
=================================

What the drop check does
------------------------

In the installed solver each instance has a node of its own, the M1 point that ``ir/VDD.voltage.csv`` lists for it (``u_lane1,VDD,M1,115.6440,92.3400`` in release 1.0's run), and that node is joined to the centre of every shape of the instance's supply pin.
Release 1.0's lane abstract gave each supply as 45 whole M5 straps, 0.12 x 114.5 um, so each strap's share of the lane's current entered at the strap's mid-height and ran along M5 from the top's M5 to M6 landings to that point.
The earlier 'tool:' rows, which said that a partition's whole power sat on one M1 node at its centre, described the solver wrongly: the node exists, but the current leaves it over every pin shape.

``runs/ir_landings.py`` sums the current that crosses the top's M5 to M6 landings of each lane, row by row.
On release 1.0's top run (commit 1411195, lanes at 35.73 mW each), of the 51.05 mA that ``u_lane1`` draws from VDD, 23.37 mA crossed the one M6 row at y = 93.214 um, nearest the lane's mid-height (92.34), 5.0 times an even share of the eleven rows:

.. code-block:: text

   VDD u_lane1: node M1 (115.6440, 92.3400) at 0.6598 V; 51.05 mA crosses the M5 to M6 landings
     M6 row y =   82.414:   7.40 mA (1.59 x an even share)
     M6 row y =   93.214:  23.37 mA (5.04 x an even share)
     M6 row y =  104.014:   7.65 mA (1.65 x an even share)
     M6 row y =  147.214:   1.78 mA (0.38 x an even share)
   the landings with most current, from VDD.current.csv:
     M5,97.7880,93.2140,M6,97.4800,93.2140,1.355e-03
     M5,108.2040,93.2140,M6,108.1680,93.2140,1.241e-03
   VSS u_lane0: node M1 (37.2600, 92.3400) at 0.0337 V; 51.05 mA crosses the M5 to M6 landings
     M6 row y =   92.830:  24.85 mA (5.36 x an even share)

Along one VDD strap of ``u_lane1`` (x = 115.644) the current file shows the M5 current growing towards the pin's centre from both ends, 0.03 mA at y = 39.2, 0.31 mA into y = 92.34 from below and 0.62 mA out of it, so the drop of 5.75% (VDD, ``u_lane1``) and 4.81% (VSS, ``u_lane0``) built up on M5 and on the V5 and V6 cuts and M6 straps of the rows at the lanes' mid-height.

Fix
---

One setting, ``flow/common/landings.tcl``, gives the top's M6 straps across each lane (0.288 um, 0.096 apart, pitch 10.8 um, offset 4.0 from the lane's south edge) and the top's M7 straps over the die (0.544 um, 0.544 apart, pitch 10.688 um, offset 0.2 from the west edge), and the distributor's origin.
The top builds its straps from it, and each partition's power stage makes its supply pins of the pieces of its own top straps that lie under them:

.. list-table::
   :header-rows: 1

   * - Level
     - Straps
     - Supply pins of each net
   * - lane
     - 45 M5 straps a net, 0.12 um
     - 495 M5 pieces, 0.12 x 0.288 um, under 11 M6 straps of the top
   * - distributor
     - 4 M6 straps a net along the strip, 0.288 um
     - 104 M6 pieces, 0.544 x 0.288 um, under 26 M7 straps of the top

The rest of each strap stays inside the partition; the abstract already blocks M1 to M5 (lane) and M1 to M6 (distributor) over the whole partition.
The grid generator's pins at the die's edge, the ends of the rails and straps, are taken off.
Each partition's own drop check is now fed at those pins and includes its straps, so the two levels split the drop at the same place.

At the top the power stage checks that every pin piece of each partition lies under a top strap of its net: all 495 and 104 pieces a net do.
The check failed, as it must, on ``tests/cases/landings_moved_lane.tcl``, which moves lane 0 by 1.08 um: ``landings: 990 partition pin pieces lie under no strap of the top``.

Results
-------

The partitions' logic, placement and routing came out slightly changed by the new pins (lane hold cells 1,153 against 1,176, distributor 1,620 as before), and their own runs at commit 1d36d8f passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Drop, release 1.0 (whole straps)
     - Drop, landing pins
     - Limit
   * - lane (35.77 mW, its macros at Liberty's power plus 2 mW)
     - 0.17%
     - 0.42% (2.97 mV)
     - 1.0%
   * - distributor (8.47 mW)
     - 0.15%
     - 0.19% (1.33 mV)
     - 1.0%
   * - top A0, each lane at 18.0 mW
     - 5.75% VDD, 4.81% VSS (lanes at 35.73 mW)
     - see below
     - 2.0%

The top was rebuilt on the new views at commit b5625c4 (with the hold floor below), and B0 from it. Their sign-off runs, with ``--record``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Drop VDD, VSS (limit 2.0%)
     - Power
     - Worst points
   * - top A0
     - SIGNOFF PASS, 29 checks passed
     - 1.72%, 1.53%
     - 85.89 mW
     - VDD at a filler under lane 1 (157.57, 34.56), VSS at the die's north-west corner (1.49, 152.55), both in the top's own strips
   * - top_b0
     - SIGNOFF PASS, 30 checks passed
     - 1.76%, 1.54%
     - 85.92 mW
     - as A0

The lanes' current now enters over all eleven rows, 0.63 to 1.55 times an even share, with their nodes at 0.6905 V:

.. code-block:: text

   VDD u_lane1: node M1 (115.6440, 93.2140) at 0.6903 V; 25.71 mA crosses the M5 to M6 landings
     M6 row y =   82.414:   1.48 mA (0.63 x an even share)
     M6 row y =   93.214:   1.81 mA (0.77 x an even share)
     M6 row y =  147.214:   3.61 mA (1.55 x an even share)

The lane's and the top's shares add to at most 2.18% on either rail, against the requirements' 3%.
The lane's power without its macros is 11.1 mW in its own run (35.77 less 24.62 mW), under the 12 mW that the top's limits allow for.

Hold
----

On the first top built on the new views the flow read +3.2 ps of hold at FF on ``fft_data[491]`` into the distributor and left it above its 3 ps floor; sign-off read -0.08 ps on three endpoints, because its clock reached the distributor 2.5 ps later and the launching register 0.8 ps earlier than the flow's.
The top's routed hold floor was raised to 5 ps for that measured step (commit b5625c4), and sign-off then read +1.8 ps (A0) and +1.1 ps (B0), with 2,701 hold cells in A0 against 2,613.

Flat timing across the three levels misses hold at FF on that build, in A0 by 3.4 ps (total -554 ps), worst on ``fft_data[254]`` into a distributor input register, and in B0 by 2.7 ps (total -284 ps), and stands as a miss; so ``own checks a0`` and ``own checks b0`` both end FAIL (flat_timing), with every other own check passing (scan shift with 0 wrong bits, the four-state reset runs, the levels report, the floorplan checks).
Its input delay counts from the clock pin nearest the mean arrival of every register of the flat design, partitions included, which arrives 8 ps earlier than the pin that the top's own run takes (177.9 against 185.9 ps); the rest is the step from the distributor's timing view to its flat netlist.
Setup in the flat runs met at SS, by +11.5 ps (A0) and +13.9 ps (B0).
Which reference the flat check should take, and a repair of these inputs if the miss stands, are not done in this record; flat_hold.rst takes up both.

No grid change at the top was needed, so the cuts of the landings and the width of the M6 straps over the lanes are as in release 1.0.

The top's setup slack fell from +45.5 to +20.3 ps: the top's synthesis reads the partitions' views, which changed with their layouts, and gave 10,661 cells against 10,748, and the tree's skew at the top's registers rose from 37 to 43 ps at SS; the worst path is again a loop filter's product in the strip under lane 2.
