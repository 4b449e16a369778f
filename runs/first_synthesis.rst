First synthesis and the select reach
====================================

Every level was synthesized at full size at the slow corner (SS, LVT with SLVT allowed), with registers kept by name and the macros as black boxes.
The counts below are the synthesis reports of the commits named, before scan.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Cell area (um2)
     - Commit
   * - lane
     - 22,000
     - 21,149 and 3 macros
     - 2,953 (macros 843)
     - d315295
   * - distributor, shared decode, SELECT_REACH 32
     - 22,000
     - 14,320
     - 2,057
     - f27bab7
   * - distributor, decode in each plane, SELECT_REACH 26
     - 22,000
     - 22,045
     - 2,529
     - 89bcdf4
   * - distributor, 5-bit position sum, SELECT_REACH 28
     - 22,000
     - 21,733
     - 2,552
     - the commit of this recount
   * - top, own logic
     - 9,000
     - 10,725 and 5 partitions
     - 1,559
     - 6e5cdfd

The lane lies within 4% of its plan.
The band-edge correlator is the largest unit (about 5,700 cells with its sixteen 10 by 10 products), then the ramp generator (about 4,900 with its sixteen table lookups) and the eight rotators (about 1,200 each).

The top's own logic is 19% over its plan.
Most of it is the four loop filters, at about 1,900 cells each with two 12 by 16 multiplies, and the register file at about 1,800.
The estimate of 9,000 did not count the gain multiplies at full width, and no function was cut to reach it.

Select reach
------------

With the decode shared by all planes, even the largest reach (32) gave only 14,320 cells.
That network did not route (see the record of the distributor's congestion), and with the decode in each plane the counts were:

.. list-table::
   :header-rows: 1

   * - SELECT_REACH
     - 24
     - 26
     - 28
     - 30
     - 32
   * - cells
     - 18,845
     - 21,405
     - 20,725
     - 22,745
     - 25,585

These are trial syntheses of the distributor alone, with the same script.
Reach 26 was nearest to 22,000, and the flow's own synthesis of it gave 22,045 cells (commit 89bcdf4).

Recount after the plane's select was rewritten
----------------------------------------------

The plane first computed its input position as a 32-bit sum modulo 32.
The sign-off command's RTL reader built a modulo circuit for each of the 640 output bits from it, grew to 40 GB and was killed, so the ``rtl`` check of the distributor could not run.
The plane now adds in 5 bits, which wraps modulo 32 by itself, and the same reader takes 4 s and 0.3 GB.
The function is the same, but the synthesis tool builds other mux trees from it, so the reach was counted again:

.. list-table::
   :header-rows: 1

   * - SELECT_REACH
     - 24
     - 26
     - 28
     - 30
     - 32
   * - cells
     - 21,134
     - 22,977
     - 21,733
     - 25,703
     - 25,838

Reach 28 is now nearest to 22,000, and the distributor was built again with it.
