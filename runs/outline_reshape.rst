Outline reshape of revision A0
==============================

The first A0 outline was 333.936 by 160.92 um, 2.08:1 against the requirements' 2.2:1, because each lane kept a width of 64.8 um and grew to 119.5 um in height.
Each partition's outline had also been sized from its synthesized area, so placement, which adds buffers and upsizes cells, left the lane at 53.8% against its 53% and the distributor at 51.9% against its 50%.

Fix
---

The floorplan stage now sizes an outline for the area that placement holds: it multiplies the synthesized cell area, scan twins included, by the growth that the first placement of the level showed (2.6% for the lane, 2.9% for the distributor), and the floorplan check holds the placed utilization within one point of the target instead of three.
The lane is 115.02 um tall (424 rows) and its width follows at 68.256 um.
The distributor keeps its 277.776 um width and takes its height in whole rows, 74 rows or 20.52 um.
The top follows from the lane row and B0: 348.624 by 157.41 um, 2.215:1, with B0's edge at 313.74 um, 7.88 um east of lane 3.
The derivation stands in the specification's floorplan section, and the review of the change is R4-1 to R4-8 in the design review.
The partitions' abstracts also lost their M1 and M2 supply shapes, which the abstract writer had listed as supply pins, so the top joins the lanes on M5 and the distributor on M6 only.

Results
-------

Flow figures of the layout runs on the new outline at commit 039ce28 (slow corner for setup and fast for hold, in ps, by the flow's own extraction).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline before (um)
     - Outline after (um)
     - Placed utilization before, after
     - Routed utilization after
     - Setup, hold after routing
     - Router markers
   * - lane
     - 64.8 x 119.5
     - 68.256 x 115.02
     - 53.8%, 52.9%
     - 55.7%
     - +17.3, +6.3
     - 0
   * - distributor
     - 277.776 x 19.71
     - 277.776 x 20.52
     - 51.9%, 49.7%
     - 55.8%
     - +37.4, +6.0
     - 0
   * - top
     - 333.936 x 160.92
     - 348.624 x 157.41
     - not a target
     - 72.5%
     - +35.0, +3.3
     - 0

The floorplan check on the top's placement reads the outline as 2.215:1, puts the FFT pins within 2.26 um of their distributor pins, keeps every north and south pin west of B0's east tenth, and finds the largest square without logic 11.25 um wide in A0 and 9.75 um in the plan of B0.
It failed the first outline's placement, as it must: ``outline is 2.075:1, outside 2.13 to 2.27``.

Control logic and the room in B0
--------------------------------

The control column (bridge, register file, reset synchronizers and the core reset register, with their buffers) is placed east of x = 313.794 in A0, in a region of its own.
In B0 it moves into the 7.88 by 115.02 um margin east of lane 3 (906 um2 of rows) and the east ends of the two strips.
On the routed A0 top it holds 3,798 cells of 583 um2, 1,567 of them hold cells (counted from the routed DEF, every placed cell east of x = 313.794 that is not a tap or filler), against 620 um2 in 4,484 cells on the first outline.
That is 64% of the margin's rows alone, before the strip ends, which the B0 record covers as built.
