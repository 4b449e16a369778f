Hold repair after the tree and on extracted wires
=================================================

The routed top of the first outline carried 6,443 hold cells among its 20,950 cells.
Of these, 4,081 came from the repair at global route, whose estimate spread the top's register clock arrivals over 72 ps at SS where the routed tree spread them over 38 ps.
Routing then took 1,231 hold cells off the FFT inputs again, by a change script after routing, because sign-off found 56 ps of hold slack there with them in.

Diagnosis
---------

On the new outline the top was routed with the repair at global route in and out, in trial copies of the flow before commit 039ce28 (same placement and tree, slow corner for setup and fast for hold, in ps, flow figures):

.. list-table::
   :header-rows: 1

   * - Run
     - Global route estimate, setup and hold
     - Hold cells added at global route
     - Routed before repair, setup and hold
     - Hold cells at the end
   * - setup repair at global route (hold repair taken out)
     - +10.5, -51.9
     - 844
     - +25.6, -1.4
     - 3,573
   * - no timing repair at global route
     - -39.2, -51.9
     - 0
     - -1.8, +0.7
     - 2,726

The estimate on the global routes reads the top about 40 ps worse in setup and 50 ps worse in hold than extraction does, mostly on the clock: it spreads the arrivals at the top's registers over 94 ps at SS, where the routed tree spreads them over 41 ps.
The router's setup repair also repairs hold where its moves leave hold misses, so taking the hold repair out of the global route stage alone still left 844 hold cells that answered the estimate.
Three other settings of that setup repair (without its last stage, with cell moves off, and with the few-cell steps) left 725 to 844 hold cells each.

Fix
---

Hold is repaired after the tree, on propagated clocks with the placement's wires and an 8 ps margin, and after detailed routing, on extracted wires, up to each level's floor (lane and distributor 6 ps, top 3 ps) at the ends below it.
The global route stage repairs no hold at any level, and at the top no timing at all, only slew and capacitance.
Its gate before detailed routing allows the top's measured 40 ps step (floor -45 ps), and the routed repair now also runs where setup is under the margin, not only where it misses.

The change script on the FFT inputs was removed, since it now took out 568 hold cells that the routed layout needs: without them the flow read -4.3 ps of hold at FF (TNS -465 ps), with them +3.3 ps.
Sign-off's timing check on that layout read +45.5 ps of setup and +0.9 ps of hold at worst, so its figures and the flow's agree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells before (first outline)
     - Hold cells after (new outline)
   * - lane
     - 1,525
     - 1,176
   * - distributor
     - 1,819
     - 1,620
   * - top
     - 6,443
     - 2,675 (1,132 at registers and gates, 971 at scan inputs, 572 at the distributor's inputs)

1,567 of the top's hold cells stand in the control column, mostly on the APB side, whose paths carry the specification's 0.3 ns of hold uncertainty.
