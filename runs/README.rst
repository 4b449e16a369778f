Runs
====

One row for each run that decided something.
Slack figures are at the slow corner in func unless a row says otherwise, in ps.
Overflow is the count of crowded gcells at global route, and DRC the router's violations after detailed routing.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - d315295
     - lane
     - detailed placement
     - +15.4
     - 0
     - not repaired
     - 0 (trial route)
     - not routed
     - 7,743.6 die, 53.8%
     - placement.rst
   * - f27bab7
     - distributor
     - global route
     - +72.4
     - 0
     - not repaired
     - 8,980
     - not routed
     - 4,521.3 die, 57.4%
     - distributor_congestion.rst
   * - 89bcdf4
     - distributor
     - global route
     - +78.0
     - 0
     - not repaired
     - 0
     - not routed
     - 5,474.9 die, 51.0%
     - distributor_congestion.rst
   * - f27bab7
     - top
     - detailed placement
     - -45.3
     - -209.3
     - not repaired
     - not routed
     - not routed
     - 50,757 die
     - top_accumulator.rst
   * - 89bcdf4
     - top
     - detailed placement
     - -78.2
     - -1,783.1
     - not repaired
     - not routed
     - not routed
     - 53,737 die
     - top_accumulator.rst
   * - 6e5cdfd
     - top
     - detailed placement
     - +26.1
     - 0
     - not repaired
     - 0 (trial route)
     - not routed
     - 53,737 die
     - placement.rst
   * - a139e41
     - lane
     - GDS and views
     - +16.4
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 7,743.6 die, 56.9%
     - lane_route.rst
   * - 7866597
     - lane
     - whole sign-off, SIGNOFF PASS
     - +21.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,743.6 die, 56.9%
     - lane_signoff.rst
   * - 45bd258
     - distributor
     - GDS and views, SELECT_REACH 26
     - +36.2
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 5,474.9 die, 57.3%
     - distributor_route.rst
   * - 45bd258
     - top
     - GDS
     - +13.8
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 53,737 die, 73.3%
     - top_route.rst
   * - 533a585
     - distributor
     - GDS and views, SELECT_REACH 28
     - +42.3
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 5,474.9 die, 58.7%
     - first_synthesis.rst
   * - 533a585
     - top
     - GDS, on the new distributor
     - +27.8
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 53,737 die, 73.4%
     - top_route.rst
   * - 533a585
     - distributor
     - whole sign-off, SIGNOFF PASS
     - +72.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 5,475.0 die, 58.7%
     - distributor_signoff.rst
   * - 9b8e6bd
     - top
     - whole sign-off, SIGNOFF OPEN (drop check only)
     - +27.2
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 53,737 die, 73.4%
     - top_signoff.rst, top_route.rst, top_ir.rst

