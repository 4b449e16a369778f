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
The synthesis script now reads the grade file first with the folder of the sign-off command's SDC procedures, then the SDC with the constraints folder (``tools/README.rst``).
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

FFT inputs' hold in flat timing
-------------------------------

Flat timing of A0 at the 1.2 GHz grade, from the sign-off runs' netlists and parasitics, failed hold at FF on the FFT inputs into the distributor's input registers:

.. code-block:: text

   flat timing: hold at fast: wns -6.6 ps, tns -1391.2 ps
   flat timing: u_distributor  in   hold        -6.6  fft_data[338] to u_distributor/u_select_net.plane[18].u_plane.input_bits[16]$_DFF_P_/D

The budgets of the hand-off constraints count from one register pin, the one nearest the mean clock arrival at SS.
That register arrived 18.3 ps before the mean at FF (155.2 against 173.5 ps), because the top's own registers spread over 53.5 ps at FF, and the FFT inputs' minimum delay of 0 then counted from too early an edge.
The hand-off now takes the register whose arrival lies nearest the mean at SS, TT and FF alike (``flow/top/reference_pins.tcl``), 5.1 ps off at most in A0, and flat hold read -1.4 ps.

The rest is the step from the distributor's timing view, by which the top is laid out, to the flat netlist: the top read the same input at +18.1 ps, flat timing at -1.4 ps.
Two fixes were tried:

- A minimum delay of -14 ps in place of -6 ps on the distributor's FFT inputs, in its layout constraints, which gives the margin inside the distributor. The distributor routed at +29.9 and +6.5 ps with 385 more hold cells, but the top built on its new views fed the distributor's clock pin from a buffer 126 um to its north, 50 ps later than before, and its repair added 4,128 hold cells, 860 of them on the distributor's FFT pins. Flat hold read -16.0 ps (A0) and -23.2 ps (B0) on the flow's wires, so the change was taken back.
- A repair of the routed top against a minimum delay of -26 ps on the FFT inputs, the measured 19.5 ps and about 6 ps of margin, with the constraints' 0 put back after (``flow/top/eco.tcl``, which the detailed route stage sources). It added 1,232 hold cells beside the top's FFT port buffers and left the top's setup at +12.7 ps. On the flow's wires flat timing then read:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - FFT inputs, hold
     - FFT inputs, setup
   * - A0, before
     - +12.7 ps
     - +3.1 ps
     - +3.1 ps
     - +87.9 ps, on sign-off's extraction
   * - A0, after
     - +12.7 ps
     - +5.2 ps
     - +23.1 ps
     - +40.9 ps
   * - B0, before
     - +10.5 ps
     - +4.6 ps
     - +9.8 ps
     - not read
   * - B0, after
     - +13.0 ps
     - +4.9 ps
     - +30.3 ps
     - +35.0 ps

These were read on the flow's own extraction. Sign-off's extraction read the same input 4.5 ps worse, and the release record gives the figures on it.

Not run
-------

These are the flow's figures.
Sign-off's figures of the same layouts at both grades are in the release record.
No layout was tried with the skew or threshold changes that the plan in "Release 1.3 at the 1.2 GHz grade" lists, because every level met the grade without them.
