Spare cell insertion
====================

Release 1.2 puts groups of spare cells into every level (the specification's section on spare cells).
The first trials ran the whole flow with the spares on the layout of commit c94483b, whose top had reached detailed routing with a global-route setup slack of -17.3 ps in the same session.
The partitions took the spares with little change, and the top twice missed the floor of -45 ps at which its detailed routing may start.
These runs were made with the insertion as it stood before commit c514320, in scratch build folders, and their figures come from the flow's own stage reports, not from sign-off.

Scan enable of the spare flops
------------------------------

The first trial joined each spare flop's scan enable to the ``scan_en`` port's own net.
At the top that net already drives the first stage of a long buffer tree that synthesis and repair build, and the extra 10 loads spread over the die slowed its root.
After global placement the top's worst path was the enable itself::

   scan_en (in)                                      235.5 ^
   rebuffer1892/Y (INVx5_ASAP7_75t_SL)               274.6 v
   ... 14 more stages ...
   lane_logic[2].u_loop_filter.accumulator[0]$_SDFF_PP0_/SE   910.2 ^
   -105.5   slack (VIOLATED)

and the stage report said ``gplace: scan_en drives 13 pins`` where the flow without spares has 2.
The flow's timing mode leaves ``scan_en`` free, so that shift paths get hold repair, and repair spent its effort on that path; global routing ended at -68.6 ps.
Each spare flop now takes the scan enable from the net of the nearest scan flop, a leaf of the enable's tree, and the port's net drives 2 pins as before.
The enable's timing after placement still varies with the top's synthesis: a later trial (the fourth row below) read -106.0 ps on the enable into ``lane_logic[0].u_loop_filter.kp_product[0][8]`` with the port driving 2 pins, and the layout of commit c514320 reads +52.8 ps on its worst enable path there.
Sign-off holds ``scan_en`` at 0 in func mode, so these paths count only inside the flow.

Spare flops and the clock tree
------------------------------

With that fixed, the top routed, but a rebuild of the lanes with the same fix changed their timing views a little and the top's synthesis with them.
The next top then missed again: the tree builder left the loop filters' product registers 43.6 ps early against the registers that launch into them (``error_value[3]`` at 367.8 ps, ``ki_product[0][20]`` at 324.2 ps), its own report gave ``The tree of clk has a skew of 76.2 ps``, and global routing ended at -80.0 ps.
The spare flops were not at either end of the tree (their arrivals lay between 339.9 and 395.5 ps, the registers' between 330.8 and 406.3 ps), so they did not cause that skew directly, but every sink changes how the builder clusters and balances the tree.
A spare should not steer the tree, so the flow now takes the spare flops off the clock while the tree is built and then joins each to the nearest leaf net of its clock's free-running tree.
On the same partition views the top reached detailed routing.

.. list-table::
   :header-rows: 1

   * - Top of
     - After placement
     - After the tree
     - Global route
     - Detailed route, setup / hold at FF
   * - c94483b, no spares
     - -31.9
     - -0.5
     - -17.3
     - +15.3 / +5.0
   * - spares, enable on the port's net
     - -105.5
     - not read
     - -68.6, stopped
     - not run
   * - spares, enable from the nearest flop
     - -50.2
     - +25.2
     - -3.8
     - +28.8 / +5.0
   * - the same, on lanes rebuilt with that enable
     - -106.0
     - -60.9
     - -80.0, stopped
     - not run
   * - spare flops off the tree while it is built (commit c514320)
     - not read
     - +8.9
     - -22.0
     - +10.7 / +5.3

Slack is in ps, from the flow's stage reports, setup at SS unless marked.
Rows two to five differ from each other only in the spare insertion and, from the fourth row on, in the partitions' views, which the top's synthesis reads.

Joining the tree afterwards has a cost.
A spare flop hangs on a leaf net that no gate stops, and the groups in the top's output staging strips, whose registers all sit behind clock gates, are up to 51 um from such a leaf, and the control column's ``pclk`` spares up to 69 um.
On that layout the slowest clock slew at a spare flop was 52.9 ps at SS (``spare_17_SDFHx1_1``, on ``pclk``), under sign-off's limit of 60 ps at typical, and the spares' leaf nets carry that wire.
In the lane the farthest spare flop was 19.3 um from its leaf, and in the distributor 9.2 um.

Skew on purpose at the top
--------------------------

Both misses above had the same cause.
The top's tree builder ran with a bound of 20 ps of skew, and still kept skew on purpose (``The tree is balanced: 44 ps are kept back ... which takes up the limit of 20 ps``).
In the last miss it left ``lane_logic[0].u_loop_filter.kp_product[1][20]`` at 331.0 ps against 395.3 ps at ``error_value[0]``, which launches into it through the loop filter's multiply, and the path missed by 74.6 ps after the tree.
Which product registers came early changed from one layout to the next, so any small change of the partitions or the spares could miss or pass.
The top now builds its tree without skew on purpose, as the partitions always have (commit 4a5a02b).
The same three layouts then all reached detailed routing:

.. list-table::
   :header-rows: 1

   * - Top of
     - Global route, bound 20 ps
     - Global route, no skew on purpose
     - Detailed route, setup / hold at FF
   * - c94483b, no spares
     - -17.3
     - +1.2
     - +13.2 / +5.3
   * - commit a0531c4, spares off the tree while it is built
     - -22.0
     - -11.6
     - +11.8 / +5.2
   * - the same, with the ``pclk`` rule and the leaf rule of commit 4a5a02b
     - -74.0, stopped
     - +3.9
     - +32.8 / +5.0

With the ``pclk`` rule, a group's second flop runs on ``pclk`` only where ``pclk`` registers lie within its reach, so 7 spare flops run on ``pclk`` and 45 on ``clk`` at the top, and the farthest join to a leaf is 50.4 um (a ``clk`` spare in lane 0's output staging strip) where it was 69 um.
Hold at FF was repaired to its floor of 5 ps in every row.
These runs were made in scratch folders and are not the release; release 1.2's figures are in its own record.
