Distributor from placement to routed views
==========================================

The distributor was taken from its detailed placement (277.776 x 19.71 um) through the clock tree, global and detailed routing, fill, the GDS and the timing and abstract views with ``make LEVEL=distributor handoff routed_picture`` at 8 threads.
It uses the same stage scripts as the lane, with its own settings: signals and clock on M2 to M6, clock wires estimated on M5, no skew on purpose, a hold margin of 8 ps after the tree and at global route, and a routed hold floor of 6 ps.
Sign-off's slack, electrical and clocks checks were then run on the routed distributor.

Results by stage
----------------

Timing is in ps.
Placement has ideal clocks and the estimate of its wires, the tree and the global route have propagated clocks and estimates, and the routed distributor has extracted wires.
Hold is not repaired under ideal clocks, and from the tree on the hold TNS is 0 at both corners, as is the setup TNS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Overflow
     - Router markers
     - Cell area (um2)
     - Utilization
     - Cells
     - Hold buffers
   * - 9_dplace
     - +78.0
     - not repaired
     - not timed
     - not timed
     - not routed
     - not routed
     - 2,698
     - 51.0 %
     - 20,607
     - 0
   * - 11_cts
     - +9.7
     - +21.2
     - +132.5
     - +8.1
     - not routed
     - not routed
     - 3,013
     - 56.9 %
     - 23,717
     - 1,618
   * - 12_grt
     - +23.5
     - +17.8
     - +149.1
     - +0.5
     - 0
     - not routed
     - 3,033
     - 57.3 %
     - 23,916
     - 1,817
   * - 13_drt
     - +36.2
     - +26.1
     - +142.0
     - +7.8
     - 0
     - 0
     - 3,033
     - 57.3 %
     - 23,916
     - 1,817

Every signal port got a buffer beside its pin before the tree, 1,454 in all.
The tree has 47 buffers and 20 clock gates.
Its insertion delay at the registers is 140 to 151 ps at SS (mean 146) and 83 to 91 ps at FF (mean 88) on the routed wires.
The flow's worst setup path from the tree on is ``scan_en`` into the planes' clock gates and registers, which the layout's constraints leave free with a 500 ps budget.
In func mode, as sign-off times it, the worst path is an FFT input into its D1 register.

Of the 1,817 hold buffers, 1,329 serve the data inputs of the select network, most of them behind the 640 FFT inputs, whose minimum delay of 0 counts from the mean clock arrival, and 21 serve scan inputs.
Global route repair left 0.5 ps of hold at FF against its 8 ps margin, and the routed wires brought it back to 7.8 ps, above the 6 ps floor, so the routed repair did nothing.

Sign-off checks
---------------

``signoff run signoff/distributor.toml --only slack,electrical,clocks`` passed every item of the three checks on the routed distributor.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +61.6 ps (``in_data[138]`` into its D1 register)
   * - hold slack, func, FF
     - +7.4 ps (``in_data[7]`` into its D1 register)
   * - hold slack, func, TT
     - +13.0 ps
   * - setup slack, shift, SS
     - +6,447 ps
   * - clock latency, SS
     - 150 ps
   * - clock skew
     - 11.3 ps
   * - port skew
     - 6.8 ps, limit 44.4 ps
   * - clock slew at TT
     - 28.5 ps, limit 60 ps

Its verdict was still FAIL, because the pending rows ``distributor:slack``, ``distributor:electrical`` and ``distributor:clocks`` no longer cover a failure.
The flow's setup figure is 25 ps below sign-off's, because the flow also times ``scan_en``.

Not checked here
----------------

A whole sign-off run, with DRC, LVS, antennas, the grid, IR drop and the views' checks, has not been made on this layout.
Timing inside the distributor under the top's wires (flat timing) has not been run.
