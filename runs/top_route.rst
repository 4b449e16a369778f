Top from placement to a routed database and GDS
===============================================

The top was placed again on the routed views of the lane and the distributor, then taken through the clock tree, global and detailed routing, fill and the GDS with ``make LEVEL=top gds routed_picture`` at 8 threads.
The GDS holds the partitions' own GDS files as cells.
The top's own views were not built.
Sign-off's slack, electrical and clocks checks were then run on the routed top.

The run read a layout constraint file with one line more than ``constraints/top/flow.sdc`` had then (see the hold of the scan enable below).
Without that line the flow stops at global route on a hold miss that no layout can mend, and the line was added to ``constraints/top/flow.sdc`` in commit c45e506.

Results by stage
----------------

Timing is in ps, as in the lane's record.
Placement has ideal clocks, under which the views' insertion delays are taken out again, so that every register of a partition counts as clocked at the top's ideal edge.
Hold is not repaired there, and from the tree on the hold TNS is 0 at both corners.
The setup TNS is 0 at every stage but the global route (-50.0 ps).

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
     - -78.1
     - not repaired
     - not timed
     - not timed
     - not routed
     - not routed
     - 1,917
     - 71.9 %
     - 12,618
     - 0
   * - 11_cts
     - +2.5
     - +14.5
     - +131.6
     - +8.0
     - not routed
     - not routed
     - 2,369
     - 72.8 %
     - 16,717
     - 2,362
   * - 12_grt
     - -8.6
     - +23.7
     - +115.1
     - +8.7
     - 0
     - not routed
     - 2,637
     - 73.3 %
     - 20,950
     - 6,443
   * - 13_drt
     - +13.8
     - +19.2
     - +141.4
     - +6.5
     - 0
     - 0
     - 2,637
     - 73.3 %
     - 20,950
     - 6,443

Utilization counts the partitions and the 5,674 taps.
The placed miss is the read-back path from a loop filter under lane 0 to the APB bridge in the control column, about 300 um, which the propagated tree and repair close.
The worst routed path is a loop filter's error capture into its Kp product, as at placement.

Clock tree and the partitions
-----------------------------

The tree builder reads each partition's insertion delay from its timing view and delivers the partition's clock pin that much ahead of the top's own registers.
The stage reports now give that lead for every partition.
On the routed wires the top's registers see 334 to 373 ps at SS (mean 351) and 194 to 222 ps at FF (mean 209).

.. list-table::
   :header-rows: 1

   * - Partition
     - Pin at SS
     - Lead at SS
     - Insertion inside at SS
     - Lead at FF
     - Insertion inside at FF
   * - ``u_lane0``, ``u_lane1``
     - 166.0
     - 184.7
     - 171
     - 113.2
     - 104
   * - ``u_lane2``, ``u_lane3``
     - 197.8
     - 152.9
     - 171
     - 88.3
     - 104
   * - ``u_distributor``
     - 193.1
     - 157.6
     - 146
     - 98.8
     - 88

The registers inside the partitions therefore sit within 18 ps of the top's mean at both corners.
The tree has 269 buffers and 47 clock gates, and pclk reaches its 75 registers within 2 ps.

Failures and fixes
------------------

**Clock ports of two clocks.**
The tree stage read the sources of all clocks with one property query and stopped (``STA-2204 get_property wants one object``), which the single-clock partitions never met.
It now goes through the clocks one by one.

**Hold cells as buffers.**
Every pclk path carries 300 ps of hold uncertainty and needs about 285 ps of delay at FF, so the top may use the kit's hold cells (HB*), which the *xp* pattern bars.
Freed in the pattern itself, they were also taken by placement and setup repair, and three HB1xp67 stood in the adder chain of a Ki product that missed by 104 ps after the tree.
They are now freed for hold repair alone (``hold_cells`` in the top's settings), and 6,262 of the 6,443 hold buffers are hold cells.

**Hold of the scan enable at pclk.**
After the tree, the pclk registers missed hold at their scan enable inputs by up to 192.6 ps at FF:

::

    Startpoint: scan_en (input port clocked by pclk)
    Endpoint: u_apb_bridge.address[0]$_DFFE_PP_
    169.2   data arrival time
    361.8   data required time (54.2 clock, 300.0 uncertainty, 7.6 hold)
    -192.6  slack (VIOLATED)

The same pins are bounded from the clk side by the 888.8 ps maximum delay of the crossing, which ignores the capture clock's latency but not the 337 ps of the reference pin that the input delay counts from.
That leaves about 317 ps of path at SS against about 315 ps needed at FF, and the cells are 1.8 times slower at SS, so no layout meets both.
Sign-off holds both ports constant in each mode and does not time these paths.
The run used the committed constraints with this line added, which the layout constraints need:

::

    set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]

**Skew of the top's own registers.**
With no bound on skew the builder spread the top's registers over 82 ps at SS, and a loop filter's products missed setup by 106 ps after repair.
With ``-max_skew`` at 20 ps the spread was 66 ps after the tree and the same paths met (+5.0 ps).

**Buffering against crosstalk.**
The repair at global route buffered nets into and over the partitions against switching neighbours, which no limit of the project asks for:

::

    [INFO RSZ-9972] Found 3675 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 12275 buffers in 11022 nets.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 11768.

It is now turned off from the floorplan on (``crosstalk_repair`` in the top's settings, a hook in ``tools/``).

.. list-table::
   :header-rows: 1

   * - Global route
     - Cells
     - Overflow
     - Setup WNS SS
     - Setup TNS SS
   * - with crosstalk buffering
     - 32,277
     - 1 gcell
     - -144.7
     - -4,091.0
   * - without
     - 19,617
     - 0
     - +3.3
     - 0

**Pins on the supply vias.**
The first routed top had 105 router markers (64 shorts, 21 spacing, 20 end of line), each between a north or south pin on M5 and the VSS vias that join an M7 strap to the rail of the edge row.
The pin planner kept pins clear only of straps on their own layer.
It now also keeps them clear of higher straps in their direction, which left 46 markers, because the straps' offset names a strap's centre and the clearance was counted from it.
A clearance of 0.4 um at the top takes in half the strap's width, and the routed top has no marker.

Sign-off checks
---------------

``signoff run signoff/top.toml --only slack,electrical,clocks`` passed every item of the three checks on the routed top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +18.3 ps (error capture into a Kp product)
   * - hold slack, func, FF
     - +6.8 ps (a scan input in a loop filter)
   * - hold slack, func, TT
     - +10.9 ps
   * - setup slack, shift, SS
     - +45.2 ps (the APB request into its synchronizer)
   * - clock latency, SS
     - 355 ps
   * - clock skew
     - 32.4 ps
   * - port skew
     - 17.6 ps, limit 44.4 ps
   * - clock slew at TT
     - 27.5 ps, limit 60 ps

Its verdict was still FAIL, because the pending rows ``top:slack``, ``top:electrical`` and ``top:clocks`` no longer cover a failure.
The flow's setup figure came 4.5 ps below sign-off's, on the same path.
Sign-off times the partitions by their views, so paths inside them are not in these figures.

Not checked here
----------------

The GDS has had no DRC or LVS.
The connection from the M7 straps to the M8 mesh uses the grid tool's default cut pitch, which the kit's deck has found too close at other layers.
No whole sign-off run, flat timing, IR drop or antenna check has been made on this layout.
Global route repair added 4,081 hold buffers while its estimate spread the top's registers over 72 ps at SS, against 38 ps on the routed wires, so many of them answer an estimate that routing did not bear out.

Rerun on the distributor with SELECT_REACH 28
---------------------------------------------

After the distributor's select was rewritten and rebuilt (commit 533a585), the top was taken through every stage again on its new views, with no change to the top's scripts.

.. list-table::
   :header-rows: 1

   * - Stage 13_drt
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Router markers
     - Cells
     - Hold buffers
   * - commit 45bd258
     - +13.8
     - +19.2
     - +141.4
     - +6.5
     - 0
     - 20,950
     - 6,443
   * - commit 533a585
     - +27.8
     - +22.4
     - +159.5
     - +7.7
     - 0
     - 21,487
     - 7,078

The partitions' clock pins now lead the top's registers by 131 ps (distributor) and 192 to 200 ps (lanes) at SS.

Room for revision B0
--------------------

In the routed top of commit 533a585 the control column (x ≥ 300.54 um) holds 4,484 cells of 619 um2, 2,279 of them hold cells on the pclk paths.
In B0 the east boundary moves to x = 300.542, and the column must move into the 8.5 um margin east of lane 3 (x from 292.0 to 300.5, about 1,340 um2 of core over the die's height) and the east ends of the two strips.
At 60% the margin alone holds about 800 um2, so the column has a place in the west 90%.
This is an estimate from the A0 layout, not a placement of B0.
No north or south pin lies east of x = 270.0, and B0's east tenth begins at 0.81 of the A0 width, x = 270.49 (flow/check_floorplan.py).

Mesh, margin and the FFT inputs
-------------------------------

The drop check led to an M8 and M9 mesh at half the pitch (see top_ir.rst).
The next whole run missed setup by 6.2 ps on 133 FFT inputs into the distributor, which the layout's own timing read 7.6 ps better; a setup margin of 10 ps in the top's repair left 78 inputs at -4.6 ps.

.. code-block:: text

   fail setup/func/SS: -0.00464 ns (at least 0), fft_data[277] to u_distributor/in_data[277]; 78 of 6432 endpoints miss

Each of these inputs carried two hold cells (HB1xp67, about 53 ps at SS) between its port buffer and the distributor, put there by the hold repair before routing.
Sign-off's own hold timing of the same path at FF read 56.3 ps of slack with them in (104 ps at SS), so they were not needed.
The detailed route stage now applies a level's own changes to the routed database (``flow/top/eco.tcl``), which takes the 1,231 hold cells off the FFT inputs and routes the joined nets again.

.. list-table::
   :header-rows: 1

   * - Sign-off slack check of the top
     - Setup SS
     - Hold
   * - mesh at 10.8 um, setup margin 0
     - -6.2 ps
     - passed (figure not kept)
   * - setup margin 10 ps
     - -4.6 ps
     - +8.2 ps
   * - hold cells off the FFT inputs
     - +27.2 ps
     - +8.2 ps

The layout's own timing reads the FFT inputs' hold at FF at +2.4 ps after the change, sign-off's about 20 ps more.
