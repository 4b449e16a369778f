Lane from placement to routed views
===================================

The lane was taken from its detailed placement (64.8 x 119.5 um) through the clock tree, global and detailed routing, fill, the GDS and the timing and abstract views with ``make LEVEL=lane handoff routed_picture`` at 8 threads.
The clock tree and every repair after it work at the slow (SS) and fast (FF) corners in one session, and the routed database is timed on its extracted parasitics, read once for each corner.
Sign-off's slack, electrical and clocks checks were then run on the routed lane.

Results by stage
----------------

Timing is in ps.
Placement has ideal clocks and the estimate of its wires, the tree and the global route have propagated clocks and estimates, and the routed lane has extracted wires.
Hold is not repaired under ideal clocks, and from the tree on the hold TNS is 0 at both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Setup TNS SS
     - Overflow
     - Router markers
     - Cell area (um2)
     - Utilization
     - Cells
     - Hold buffers
   * - 9_dplace
     - +15.4
     - -8.1
     - +178.6
     - -10.0
     - 0
     - not routed
     - not routed
     - 3,261
     - 53.8 %
     - 22,261
     - 5
   * - 11_cts
     - +17.4
     - +18.9
     - +160.6
     - +8.0
     - 0
     - not routed
     - not routed
     - 3,474
     - 56.6 %
     - 24,177
     - 1,164
   * - 12_grt
     - +10.0
     - +23.6
     - +159.6
     - +8.4
     - 0
     - 0
     - not routed
     - 3,498
     - 56.9 %
     - 24,450
     - 1,524
   * - 13_drt
     - +16.4
     - +23.0
     - +170.7
     - +6.9
     - 0
     - 0
     - 0
     - 3,498
     - 56.9 %
     - 24,451
     - 1,525

The tree has 174 buffers and 42 clock gates.
Its insertion delay at the registers is 160 to 178 ps at SS (mean 171) and 97 to 112 ps at FF (mean 104) on the routed wires.
The first global route used 21.6 % of the tracks of M2 to M5, and its busiest gcell was at 107 % of the mean capacity of its layers, with no gcell that the router found crowded (``build/lane/reports/12_grt_congestion.png``).
Fill placed 98,014 filler cells.

Macro clock leaves
------------------

Each macro's ``wclk`` and ``rclk`` hang on a buffer of their own beside the pins, which is fed from a net of the register tree, so that the macro inputs see their 50 ps of hold against an earlier edge.
The first leaves were fed from whichever net of the tree arrived at the right time, wherever it ran.
Their long branches to the west edge slowed the whole tree behind them by 25 ps at FF, so the aim moved and the macros ended 8 ps behind the registers instead of ahead.
The leaves are now fed only from nets within 45 um of the pins, with a buffer of 12 to 24 times the unit size for the 50 fF of the two pins, chosen by timing each candidate in two rounds.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Lead at FF (routed)
     - Lead at SS (routed)
     - Slew at SS
   * - macro 0, BUFx12f
     - 19.2
     - 27.8
     - 48.6
   * - macro 1, BUFx16f
     - 25.2
     - 47.5
     - 41.6
   * - macro 2, BUFx12f
     - 23.2
     - 43.8
     - 49.3

Of the 1,525 hold buffers, 14 serve macro inputs, 915 scan inputs and 596 other data inputs, most of them behind the input ports, whose minimum delay of 0 counts from the mean clock arrival.

Hold margin and port buffers
----------------------------

Hold is repaired with an 8 ps margin after the tree and at the global route, and the routed lane is brought to at least 6 ps at the ends below that.
A 12 ps margin at the tree had taken 1,951 hold buffers, against 1,338 at 8 ps and 1,152 at 0.

The first sign-off run failed ``electrical:port_buffers``.

::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: in_valid, scan_out[0], scan_out[2], scan_out[3]

Every signal port now gets a buffer beside its pin before the tree, 377 in all, and repair leaves them.
Their delay at the input ports also took the hold buffers after the tree from 1,338 to 1,164.

Sign-off checks
---------------

``signoff run signoff/lane.toml --only slack,electrical,clocks`` passed every item of the three checks on the routed lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +21.3 ps
   * - hold slack, func, FF
     - +8.0 ps
   * - hold slack, func, TT
     - +13.3 ps
   * - clock latency, SS
     - 170 ps
   * - port skew
     - 7.8 ps
   * - clock slew at TT
     - 22.5 ps

Its verdict was still FAIL, because the pending rows ``*:slack``, ``*:electrical`` and ``*:clocks`` no longer cover a failure of the lane.
The flow's own timing came within 5 ps of sign-off's, on the pessimistic side.
A whole sign-off run, with DRC, LVS, routing and the views' checks, has not been made on this layout.
Timing through the macros rests on their typical-only view and is an estimate.
