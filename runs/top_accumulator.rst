Top setup miss on the timing accumulators
=========================================

The first placed top missed setup by 45 ps (TNS -209 ps), with all five failing endpoints in the loop filters' 24-bit timing accumulators:

.. code-block:: text

   Startpoint: lane_logic[2].u_loop_filter.accumulator[0]
   Endpoint:   lane_logic[2].u_loop_filter.accumulator[23]
   ... 20 x FAx1_ASAP7_75t_SL in a ripple chain, with a buffer after every second one
   881.8   data arrival time
   -45.3   slack (VIOLATED)

On the second floorplan, with the taller distributor, the miss grew to -78 ps (TNS -1,783 ps).

Diagnosis
---------

A 24-bit subtract needs no ripple chain at 888.8 ps.
Synthesis read the layout's constraints, which leave ``test_mode`` and ``scan_en`` free with a pclk delay so that the layout repairs the shift paths.
The synthesis tool applies a maximum delay from pclk only to paths from pclk registers, not to inputs whose delay names pclk, so it timed the reset bypass (``test_mode`` to the core reset) as missing the core clock by 27 ps.
With one path it could not meet, it aimed every core path at the longer period and built each accumulator as a ripple chain, whose sum it estimated at 858 ps.

Fix
---

Synthesis reads the func mode's constraints, which hold both ports at 0 as sign-off does (commit 6e5cdfd).
Synthesis runs before the scan swap, so it has no shift path to time.
The same sum now lands at 333 ps by the estimate, and the lane's and distributor's netlists are unchanged byte for byte.

.. list-table::
   :header-rows: 1

   * - Top run
     - Setup WNS
     - TNS
   * - first floorplan, layout constraints at synthesis
     - -45.3 ps
     - -209.3 ps
   * - final floorplan, layout constraints at synthesis
     - -78.2 ps
     - -1,783.1 ps
   * - final floorplan, func constraints at synthesis
     - +26.1 ps
     - 0
