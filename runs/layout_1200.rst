Layouts at the 1.2 GHz grade
============================

Every level was laid out again from the RTL at a core period of 833.3 ps, with the 1.2 GHz grade's port budgets, in release 1.3's outlines.
The RTL is release 1.3's (commit 04185e1), so ``LOST`` now comes from the same logic in every layout instead of from spare cells.
These runs decided four changes to the layout's constraints and settings, and found one fault in the synthesis step.
Figures are the flow's own: setup at the slow corner and hold at the fast one, in ps, on the estimates or, after detailed routing, on the flow's extraction.

Synthesis without a clock
-------------------------

The first lane synthesized to 20,160 cells with 0.1% SLVT and a setup slack of -479.6 ps after synthesis.
Its log showed the cause: ``get_clocks: nothing is named clk`` for every line after ``create_clock``.
The constraints now source the grade file beside them, and synthesis reads an SDC in a sandbox that reads only in the folders it is given, so the grade file was not found, the period was unset and no clock was made.
The synthesis script now reads the grade file first with the helper's folder, then the SDC with the constraints folder (``tools/README.rst``).
The lane then synthesized to 21,638 cells, 19.3% SLVT, +56.9 ps.

Lane width
----------

The lane's width used to follow its synthesized area at 53% utilization.
At 833.3 ps the lane holds 2,998.6 um2 of cells at synthesis against 2,953.2 um2 in release 1.3, so the floorplan made it 69.120 um wide, which does not fit release 1.3's top.
The width is now held at 68.256 um, and the lane places at 54.0%, at the edge of the floorplan check's one point over the target of 53%.

Scan enable in the layout's constraints
---------------------------------------

The layout's constraints leave the scan enables free, so that the shift paths are timed and get hold repair, and gave them the ``func`` input budgets (500 ps in the partitions, 200 ps at the top on both clocks).
No sign-off mode times their setup at the core period: ``func`` holds them at 0 and ``shift`` runs at 10 ns.
At 833.3 ps that budget drove the repairs:

- The distributor's global route missed its floor of -9 ps at -10.3 ps, on ``scan_en`` into the planes' clock gates, whose clock comes 58 ps ahead of the registers' mean.
  Lowering the distributor's ``func`` budget of ``scan_en`` to 450 ps moved the placement, and in one trial the placement repair spent 943 buffers on the enable's tree and placed the distributor at 51.2%, over the check's 51%.
- The top placed at -171.5 ps, with ``scan_en`` into the loop filters under the ``pclk`` to ``clk`` bound among the worst, and its global route missed the floor of -45 ps at -46.1 ps on the timing word's read into the APB read hold register.

The layout's constraints now give the scan enables, and ``test_mode`` at the top, a maximum input delay of 0 on every clock, with the minimum of 0 that hold repair needs.
The distributor's ``func`` budget is 500 ps again, as the specification gives.

.. list-table::
   :header-rows: 1

   * - Level
     - Enable budget in the layout
     - Cells placed
     - Placed utilization
     - Setup placed
     - Setup, hold at global route
     - Setup, hold routed
     - SLVT routed
   * - distributor
     - 500 ps
     - 21,951
     - not checked
     - +29.6
     - -10.3, +1.5
     - not routed
     - 
   * - distributor
     - 0
     - 21,319
     - 50.1%
     - +112.6
     - +52.9, +2.4
     - +52.5, +7.0
     - 0.1%
   * - lane
     - 500 ps
     - 22,738
     - 54.0%
     - +26.5
     - +9.2, +5.2
     - +13.6, +6.2
     - 22.1%
   * - lane
     - 0
     - 22,604
     - 53.8%
     - +17.1
     - +8.7, +4.1
     - +20.4, +6.1
     - 20.6%
   * - top
     - 200 ps
     - 13,323
     - 
     - -171.5
     - -46.1, -28.9
     - not routed
     - 
   * - top
     - 0
     - 13,286
     - 
     - -70.3
     - -9.7, -36.9
     - +12.7, +5.2
     - 14.4%

The top's global route estimate reads it about 40 ps worse in setup and 50 ps worse in hold than extraction, which its floors allow for.
Revision B0, made from the routed A0 by the outline-shrink ECO, routed at +10.5 and +5.3 ps with 14.4% SLVT.

Distributor input bands
-----------------------

Each plane's input registers (D1) are held to a band of rows along the south edge, beside their FFT pins.
With six rows, the distributor's hold repair after the clock tree found no room beside them for a third of the FFT inputs' hold cells (``No room was found in the rows for more hold cells``) and left 823 endpoints short of hold at FF, the worst -17.9 ps after the tree and -33.2 ps at global route.
The FFT inputs' minimum delay of 0 counts from the mean clock arrival, and D1 was clocked 21 ps after the mean at FF, so each input needs two or three hold cells.
With eight rows the repair placed 1,886 hold cells and left +8.1 ps; with ten the global route left -0.9 ps.
The bands are now eight rows.

Not run
-------

These are the flow's figures.
Sign-off's figures of the same layouts at both grades are in the release record.
No layout was tried with the skew or threshold changes that the plan in "Release 1.3 at the 1.2 GHz grade" lists, because every level met the grade without them.
