Placement of every level
========================

Each level was taken through floorplan, pins, power grid, taps, scan swap, global placement with scan stitching, timing repair and detailed placement at the slow corner in func, with scan flops, clock gates, 5% derates and the setup uncertainty of 27 ps in, and ideal clocks.
The target was a worst setup slack no worse than -44 ps (5% of the period).

Lane outline
------------

At the plan's height of 115 um the 53% target gave a lane 67.4 um wide, and four such lanes with their channels would have pushed lane 3 past the B0 outline.
The lane keeps the plan's width instead and grows in height: 64.8 by 119.5 um, 53.8% utilization.
The top's die grew from 152 to 160.9 um in height with it, and with the 19.7 um distributor strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placed cells
     - Utilization
     - Setup WNS
     - TNS
     - Worst path
   * - lane
     - 64.8 x 119.5
     - 22,261 and 3 macros
     - 53.8%
     - +15.4 ps
     - 0
     - band-edge partner select into a 10 by 10 product
   * - distributor
     - 277.8 x 19.7
     - 20,607
     - 51.0%
     - +78.0 ps
     - 0
     - ``scan_en`` into the plane registers (func mode alone: +111 ps, codes into D2)
   * - top
     - 333.9 x 160.9
     - 20,092 and 5 partitions
     - 73.6% with the partitions
     - +26.1 ps
     - 0
     - loop filter error capture into the Kp product

The figures come from the stage reports of the lane and distributor at commit 89bcdf4 and of the top with the func-mode synthesis of commit 6e5cdfd, the top timed with Liberty views of the placed partitions.
The top's placed cell count is about twice its synthesized count: the repair stage buffers the 640 bits that cross from the distributor's planes to the lanes, the 160 select code bits and the lane outputs over distances up to 300 um.

SLVT share after placement: lane 17.4%, distributor 1.7%, top under 5%, against the limit of 28%.

Not checked here
----------------

Hold is not repaired at placement.
The top's func hold reads -289 ps on the APB inputs, which carry the 300 ps pclk uncertainty, and -10 ps on the FFT inputs; both are for the clock tree stage.
The IR figures of the placement reports use default activity and are not sign-off figures.
