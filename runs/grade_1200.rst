Release 1.3 at the 1.2 GHz grade
================================

Release 1.3's routed layouts (commit 04185e1) were timed at the 1.2 GHz grade, with a core period of 833.3 ps, to find where a layout built for 1.125 GHz falls short.
These are reports only.
No layout, netlist or timing view was changed, and every figure below belongs to release 1.3's lane, distributor, A0 and B0 as that run left them.
The lane misses setup by 31.4 ps at SS, A0's top by 12.0 ps and B0's top by 29.2 ps, the distributor passes, and hold is unchanged.

What was run
------------

Every command read release 1.3's build from the run at 04185e1.
The grade's sign-off configurations, its func and shift constraints, the grade file and the flat check were those of commit 465921e:

- ``signoff run signoff/NAME_1200.toml --only slack`` for ``lane``, ``distributor``, ``top`` and ``top_b0``, each into an output folder of its own (``lane_1200`` and so on below).
  The top's runs time the partitions by their release 1.3 timing views.
- ``flow/top/mode_sdc.tcl`` on A0's routed top with ``MODE_NAME=func`` and ``MODE_CONFIG=signoff/top_1200.toml``, which wrote A0's hand-off func constraints at the grade: a clock of 833.3 ps, 542 ps on the FFT inputs and 375 ps on the lane outputs.
  The core clock's budgets still count from ``lane_logic[1].u_loop_filter.filter_output[12]``, as in release 1.3's hand-off.
- The flat timing check, ``checks/flat_timing.tcl``, with ``GRADE=1200``, those constraints and release 1.3's sign-off runs of lane, distributor and top, as ``make flat_timing`` sets it up. It took 14 s.
- Diagnostic sessions in the router's timer on the grade runs' exported netlists, parasitics and constraints (``layout/final.v``, ``parasitics/SS.spef``, ``timing/MODE/SS/effective.sdc``).
  They listed every failing endpoint's worst path with its wires and clock arrivals, and the setup slack at SS and hold slack at FF into and out of every register on those paths.
  They time the lane 0.4 ps more pessimistically than the sign-off run (168 endpoints below zero against 162), so they give only the shape of the paths.
  Every count, slack and total below is the sign-off runs' own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup at SS, 1.125 GHz
     - Setup at SS, 1.2 GHz
     - Endpoints below zero, 1.2 GHz
     - Total negative slack
     - Hold at FF, both grades
   * - lane, func
     - +24.1 ps
     - -31.4 ps
     - 162 of 6,426
     - -2,239.8 ps
     - +6.3 ps
   * - distributor, func
     - +76.1 ps
     - +52.3 ps
     - 0
     - 0
     - +7.3 ps
   * - top A0, func
     - +43.5 ps
     - -12.0 ps
     - 2 of 6,492
     - -12.5 ps
     - +3.8 ps
   * - top A0, shift
     - +64.0 ps
     - +8.5 ps
     - 0
     - 0
     - +3.8 ps
   * - top B0, func
     - +26.3 ps
     - -29.2 ps
     - 4 of 6,492
     - -53.7 ps
     - +1.8 ps
   * - top B0, shift
     - +43.4 ps
     - -12.1 ps
     - 1 of 6,490
     - -12.1 ps
     - +1.8 ps
   * - minimum period of each lane view, at the top
     - +20.3 ps
     - -35.2 ps
     - 4 of 4 (``u_lane0/clk`` to ``u_lane3/clk``)
     - -140.8 ps
     - none
   * - flat A0, func
     - +23.7 ps
     - -31.8 ps
     - 674
     - -9,624.7 ps
     - +3.4 ps

Setup passes at TT and FF at every level, by at least +109.9 ps (the distributor at TT).
The lanes' and distributor's shift mode keeps more than 6 ns.

Hold does not depend on the period.
The grade changes the clock's period and maximum delays alone (the port budgets' maxima and the bounds of the crossings and resets), and none of them enters a hold check.
The runs' slack tables agree with it: the hold slack of every endpoint, in both modes and at SS, TT and FF, equals that of release 1.3's own sign-off run of the same layout.

Classes
-------

Each failing endpoint counts once, by the worst path into it.
A path from or to a port of its level, or a partition's pin at the top, is a port budget path, one that touches a pin of ``fakeregfile_128x64`` is a macro access, and one between ``clk`` and ``pclk`` is a crossing, which the constraints bound by one core period.
A register path inside a level is a wire path when it holds a net of more than 10 ps at SS and its nets add up to more than its miss.
It is a clock path when its miss is smaller than the nominal skew against it, scaled to the early capture clock.
The nominal skew is taken from the runs' clock arrival at each register, which lies between the early and the late figure.
Every other register path is a logic depth path.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Class
     - Endpoints
     - Worst slack
     - Total negative slack
   * - lane, func
     - logic depth
     - 141
     - -31.4 ps
     - -2,105.8 ps
   * - lane, func
     - clock
     - 21
     - -13.4 ps
     - -134.0 ps
   * - top A0, func
     - logic depth
     - 2
     - -12.0 ps
     - -12.5 ps
   * - top B0, func
     - wire
     - 1
     - -29.2 ps
     - -29.2 ps
   * - top B0, func
     - crossing
     - 1
     - -12.1 ps
     - -12.1 ps
   * - top B0, func
     - logic depth
     - 2
     - -11.7 ps
     - -12.4 ps
   * - top B0, shift
     - crossing
     - 1
     - -12.1 ps
     - -12.1 ps

No endpoint fails as macro access or port budget, and none fails in the lane's or the distributor's shift mode.
Every failing path of the lane lies in path group ``clk``.
The minimum period of the lane views is the lane's own logic depth seen from the top (below).

The classes that do not fail keep these margins at SS in func:

.. list-table::
   :header-rows: 1

   * - Class
     - Path
     - Slack
   * - macro access (estimate)
     - ``beat_start`` to ``wen_in`` of ``g_macro[2]``
     - +375.5 ps
   * - macro access (estimate)
     - ``rdata_out[18]`` of ``g_macro[0]`` to ``read_data[18]``
     - +547.6 ps
   * - port budget, FFT input (542 ps)
     - ``fft_data[480]`` to ``u_distributor/in_data[480]``
     - +56.7 ps (A0), +57.3 ps (B0)
   * - port budget, distributor input (592 ps)
     - ``in_data[480]`` to ``plane[0]`` ``input_bits[24]``
     - +58.6 ps
   * - port budget, lane output (375 ps)
     - ``lane_logic[2].u_output_stage.out_data[119]`` to ``lane2_data[119]``
     - +123.5 ps (A0), +123.2 ps (B0)
   * - port budget, lane ports
     - ``u_ramp_gen.sine[15]`` to ``scan_out[1]``, ``in_data[76]`` to ``beat_data[76]``
     - +120.4 ps, +194.0 ps
   * - port budget, partition pins at the top
     - ``u_regs.cfg_window[5]`` to ``u_lane0/cfg_window[5]``
     - +126.5 ps (A0), +112.4 ps (B0)
   * - crossing, A0
     - ``u_apb_bridge.read_hold[7]`` to ``apb_prdata[7]``, func and shift
     - +8.5 ps

Lane
----

The lane's failing paths are register to register, 17 to 27 cells deep, with 2 to 14 ps of wire each.
They lie in the two multiplies of the loop and the datapath, which each take one cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints (clock class)
     - Worst slack
     - Total negative slack
   * - band-edge products, ``partner_slot`` to ``in_phase_product``, ``quadrature_product``
     - 61 (20)
     - -31.4 ps
     - -1,020.3 ps
   * - rotator multiply from the read data, ``read_data`` to ``g_rotator[*]``
     - 51 (1)
     - -30.2 ps
     - -641.3 ps
   * - rotator multiply from the phasors, ``u_ramp_gen.sine``, ``cosine`` to ``g_rotator[*]``
     - 24
     - -20.6 ps
     - -261.5 ps
   * - rotator sums, products to ``real_sum``, ``imaginary_sum``
     - 14
     - -22.1 ps
     - -146.9 ps
   * - band-edge pair sums, ``in_phase_product`` to ``pair_sum``
     - 5
     - -28.1 ps
     - -66.3 ps
   * - band-edge products from ``g_rotator[*].rotated``
     - 3
     - -24.6 ps
     - -62.3 ps
   * - band-edge error sum, ``word_sum`` to ``error_sum``
     - 1
     - -24.3 ps
     - -24.3 ps
   * - ramp table, ``table_address`` to ``sine``, ``cosine``
     - 3
     - -6.6 ps
     - -16.8 ps

.. list-table::
   :header-rows: 1

   * - Start, end
     - Slack
     - Cells
     - Largest cell delay
     - Largest net delay
     - Late launch, early capture and reconvergence credit
     - Nominal skew
   * - ``u_band_edge.partner_slot[0]``, ``u_band_edge.in_phase_product[98]``
     - -31.4 ps
     - 23
     - 54.0 ps, ``partner_slot[0]`` clock to QN
     - 0.4 ps
     - 205.3, 154.8, 9.0 ps
     - 15.8 ps
   * - ``u_block_buffer.read_data[82]``, ``g_rotator[4].u_rotator.in_phase_cosine[18]``
     - -30.2 ps
     - 24
     - 58.5 ps, ``AO332x1`` (LVT)
     - 2.9 ps
     - 188.0, 155.1, 14.9 ps
     - 3.8 ps
   * - ``u_band_edge.in_phase_product[140]``, ``u_band_edge.pair_sum[86]``
     - -28.1 ps
     - 24
     - 76.6 ps, clock to QN (LVT)
     - 0.2 ps
     - 190.7, 159.9, 17.5 ps
     - -3.7 ps
   * - ``g_rotator[4].u_rotator.quadrature_sine[2]``, ``real_sum[11]``
     - -22.1 ps
     - 19
     - 68.9 ps, clock to QN (LVT)
     - 0.6 ps
     - 188.9, 157.3, 9.0 ps
     - -1.0 ps
   * - ``u_ramp_gen.sine[70]``, ``g_rotator[6].u_rotator.quadrature_sine[18]``
     - -20.6 ps
     - 22
     - 102.4 ps, clock to QN (LVT)
     - 1.7 ps
     - 190.6, 157.8, 9.0 ps
     - 2.0 ps
   * - ``u_ramp_gen.table_address[34]``, ``u_ramp_gen.sine[40]``
     - -6.6 ps
     - 19
     - 111.6 ps, clock to QN (LVT)
     - 5.3 ps
     - 186.2, 157.6, 9.0 ps
     - -1.0 ps

From ``lane_1200/timing/func/SS/setup.rpt``:

.. code-block:: text

   Startpoint: u_band_edge.partner_slot[0]$_DFF_P_
   Endpoint: u_band_edge.in_phase_product[98]$_DFF_P_
                     0.0396    0.0033    0.2053 ^ u_band_edge.partner_slot[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      5    4.7381    0.0250    0.0540    0.2593 ^ u_band_edge.partner_slot[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      1    1.8232    0.0716    0.0389    0.5621 ^ u_band_edge._10665_/CON (FAx1_ASAP7_75t_L)
                                         0.9790   data arrival time
     10   29.6198    0.0444    0.0312    0.9556 ^ u_band_edge.u_product_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                     0.0255    0.0015    0.9881 ^ u_band_edge.in_phase_product[98]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              -0.0270    0.9611   clock uncertainty
                               0.0090    0.9701   clock reconvergence pessimism
                              -0.0225    0.9476   library setup time
                                        -0.0314   slack (VIOLATED)

Sixty-one of the 162 endpoints start at two registers, ``partner_slot[0]`` and ``[1]``, which select the stored lower-edge word for all eight products.
They take their clock through four leaf buffers in series (``clkbuf_leaf_1``, ``9``, ``17``, ``29``), 187.4 ps nominal against the lane's mean of 175.1 ps, while the products behind ``u_product_gate`` take theirs at about 171.6 ps.
With the skew taken out, 20 of the 61 would meet, which makes them the clock class.
The other 41 still miss by up to 17 ps, because the select fans out to 160 multiplexer bits ahead of a 10 by 10 bit multiply in the same cycle.

Every rotator and band-edge path shows the same shape.
The launching flop's clock to QN is often the largest single delay (up to 112 ps), the rest is adders and complex gates, and about 43% of the cell delay (327 ps on average) is in LVT cells.
The late launch and early capture cost these paths 6 to 42 ps beyond the reconvergence credit.

The lane view's minimum period at the top (-35.2 ps on each ``u_laneN/clk``, ``top_1200/timing/func/SS/min_period.rpt``) is the minimum period of 868.5 ps that the view carries on its clock pin.
The view took it from the lane's own register paths when it was written in release 1.3.
It is the same logic depth, and it clears when a closed lane writes its views again.

Top
---

A0 misses on one loop filter path and meets a second by less than 1 ps, both in lane 2's filter and both of logic depth:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Slack
     - Cells
     - Largest cell delay
     - Largest net delay
     - Late launch, early capture and reconvergence credit
     - Nominal skew
   * - ``lane_logic[2].u_loop_filter.integral_step[0]``, ``filter_output[18]``
     - -12.0 ps (B0 -11.7 ps)
     - 26
     - 73.7 ps, clock to QN (LVT)
     - 0.3 ps
     - 329.5, 280.4, 5.7 ps
     - 4.0 ps
   * - ``lane_logic[2].u_loop_filter.ki_captured[9]``, ``ki_product[1][20]``
     - -0.5 ps (B0 -0.7 ps)
     - 20
     - 77.5 ps, clock to QN
     - 2.6 ps
     - 333.4, 288.3, 33.9 ps
     - -0.3 ps
   * - B0: ``lane_logic[0].u_loop_filter.timing_word[6]``, ``u_apb_bridge.read_hold[6]``
     - -29.2 ps (A0 +1.0 ps)
     - 12
     - 105.9 ps, clock to QN (LVT, 12.3 fF)
     - 15.1 ps, 72.5 ps in all
     - 343.1, 287.5, 5.7 ps
     - 12.6 ps
   * - B0: ``u_apb_bridge.read_hold[7]``, ``apb_prdata[7]``, func and shift
     - -12.1 ps (A0 +8.5 ps)
     - 10
     - 113.1 ps, clock to QN
     - 6.4 ps
     - counted from the launching register, against 833.3 ps
     - none

The integrator's path adds ``integral_step`` to the integrator, saturates, adds the proportional term and saturates again in stage 5.
The recursion can't be pipelined away.
The loop takes 12 cycles against a bound of 18, but the locked testbench checks every cycle at the ports, so no latency can be added at all.
Its launch comes through ``u_sum_gate`` below ``clkbuf_1_1__f_clk`` and its capture through ``u_integral_gate`` below ``clkbuf_1_0__f_clk``, so the two share only the root of the top's tree, and 5.7 ps of the 49.1 ps between late launch and early capture comes back as reconvergence credit:

.. code-block:: text

   top_1200/timing/func/SS/setup.rpt
      2    6.3675    0.0149    0.0308    0.2958 ^ lane_logic[2].u_loop_filter.u_sum_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                     0.0328    0.0016    0.3295 ^ lane_logic[2].u_loop_filter.integral_step[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      4    4.6669    0.0120    0.0195    1.0805 ^ lane_logic[2].u_loop_filter.u_integral_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
                     0.0268    0.0004    1.1137 ^ lane_logic[2].u_loop_filter.filter_output[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               0.0057    1.0925   clock reconvergence pessimism
                                        -0.0120   slack (VIOLATED)

B0's wire path is the read of the timing word into the APB read data, which since the loss-of-lock patch reaches ``read_hold[6]`` through the spare ``OAI21`` of group 23.
It runs from lane 0's loop filter at x = 16.6 um to B0's control logic at x = 311.1 um through INVx1, INVx2 and BUFx2 repeaters that drive 8 to 19 fF each.
A0 meets the same path by 1.0 ps.

B0's crossing passes eight hold buffers on the D pin of ``apb_prdata[7]``, about 648 ps at SS.
They follow the register's enable multiplexer, and they serve the hold check of the register's own feedback on ``pclk``, whose hold uncertainty is 300 ps.
The crossing from ``read_hold[7]`` passes them too:

.. code-block:: text

   top_b0_1200/timing/shift/SS/setup.rpt
                     0.0203    0.0000    0.0000 ^ u_apb_bridge.read_hold[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      3    9.6640    0.1299    0.1131    0.1131 ^ u_apb_bridge.read_hold[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      1    1.2305    0.0346    0.0847    0.2623 v hold7560/Y (HB4xp67_ASAP7_75t_L)
      1    0.8320    0.0248    0.0638    0.8252 v hold7567/Y (HB3xp67_ASAP7_75t_L)
                               0.8333    0.8333   max_delay
                              -0.0202    0.8131   library setup time
                                        -0.0121   slack (VIOLATED)

Flat timing
-----------

The flat check failed on setup, as the levels' runs lead you to expect:

.. code-block:: text

   flat timing: clk budgets count from lane_logic[1].u_loop_filter.filter_output[12]$_DFF_P_/CLK, as in .../trb_top_func_1200.sdc
   flat timing: setup at slow: wns -31.8 ps, tns -9624.7 ps
   flat timing: hold at fast: wns 3.4 ps, tns 0.0 ps
   flat timing: u_distributor  in   hold         3.4  fft_data[220] to u_distributor/u_select_net.plane[0].u_plane.input_bits[11]$_DFF_P_/D
   flat timing: FAIL (setup at slow -31.8 ps)

The 674 failing endpoints are 168 in each lane and the top's two loop filter paths (-12.1 and -0.6 ps), listed by a diagnostic session with the check's inputs.
The flat netlist times the lane like the diagnostic sessions, 0.4 ps below the lane's sign-off.
Hold at FF is +3.4 ps on the same FFT input as in release 1.3.
No path across a partition boundary fails: the least setup slack through a partition's pins is +62.5 ps, ``fft_data[480]`` into the distributor.

Plan
----

Every level is laid out again at 1.2 GHz from placement on, because release 1.3's layouts were repaired against 888.8 ps.
The lane met that period with 24.1 ps to spare and loses 55.5 ps at the grade.
Nothing below asks for RTL, since every failing path has room in skew, threshold or sizing.
An RTL change would also have to keep every port cycle, which the locked testbench checks.
The plan per class follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Plan and the evidence for it
   * - logic depth, lane
     - Let timing repair choose SLVT for the multiplies' adder trees and the launching flops.
       The kit's SS views give SLVT 15 to 19% less delay than LVT for FAx1, MAJx2, AO332x1, OA331x2, XNOR2x2 and OA222x2.
       The worst path holds 377 ps in 10 LVT cells, which is about 60 ps at SLVT against a miss of 31.4 ps.
       The worst paths of all failing endpoints hold 775 distinct LVT cells, and the lane has room for 2,387 more SLVT cells under 28% (24,070 cells, 4,352 SLVT in release 1.3's levels report).
       Size up the launching flops of wide fan-out (``table_address``, ``u_ramp_gen.sine`` and ``cosine``, 102 to 112 ps clock to QN).
   * - logic depth, lane (useful skew)
     - Clock the capture registers of the band-edge products and the rotators' first stage later.
       Their outgoing paths have 210 to 577 ps of setup at SS and their incoming paths at least 50 ps of hold at FF.
       161 of the 162 endpoints would meet with one of their two registers' clocks moved within both slacks.
       The products that launch the failing pair sums can't move with the rest, so the skew has to be set register by register, not on the whole ``u_product_gate`` branch.
       The lane's tree is built without skew so that repair keeps it as built and the macro leaves keep their lead, so the skew must be asked for on these registers alone.
   * - clock, lane
     - Build the tree at the grade with ``partner_slot[0]`` and ``[1]`` at the lane's mean arrival in place of the end of a four-buffer chain, which returns about 12 ps.
       Their incoming paths have 327 ps of setup and their outgoing paths 17.0 ps of hold at FF, so a clock up to 17 ps earlier than now, about the products' own arrival, is also supported.
   * - logic depth, top loop filters
     - The recursion stays in one cycle.
       Hang each loop filter's ``u_sum_gate`` and ``u_integral_gate`` on one branch of the top's tree, so that the reconvergence credit covers most of the 49.1 ps now lost between late launch and early capture.
       ``filter_output[18]`` has 334 ps of setup after it and 36 ps of hold at FF, and ``integral_step[0]`` 432 ps before it and 24.6 ps of hold, so 12 to 15 ps of skew at either end is supported.
       The top's tree is built without skew because the builder's own skew, with a bound of 20 ps, left the loop filters' product registers up to 64 ps ahead and missed the global route floor, and without a bound cost the products 106 ps of setup.
       The skew must therefore be asked for on these two registers alone.
       SLVT on the path's 7 LVT cells (235 ps) gives about 40 ps, and the top has room for 2,315 more SLVT cells (17,691 cells, 2,638 SLVT).
   * - wire, B0
     - A layout built afresh from the RTL has no spare-cell patch, so the read multiplexer is synthesized and placed with the rest.
       Repeat the read's long nets with stronger buffers and SLVT, since the path spends 537 ps in 9 LVT cells and its repeaters are INVx1, INVx2 and BUFx2.
       The path out of ``read_hold[6]`` is the crossing, counted from its clock pin, so a later clock costs it nothing, and the paths into it have 45.3 ps of hold at FF, enough for a capture 29 ps later.
   * - crossing, B0 (A0 +8.5 ps)
     - Run the hold repair against the grade's bound of 833.3 ps from the start, and keep its delay on the feedback input of ``apb_prdata``'s enable multiplexer rather than on the D pin that the crossing shares.
       If the router can't keep it there, the RTL can clock ``apb_prdata`` through a clock gate in place of the feedback, which removes the hold path that the buffers serve.
   * - macro access
     - None needed.
       The macro paths keep 375 ps and more, but they rest on the macro's typical-only model with a 10% derate, so they are estimates.
   * - port budget
     - None needed.
       The tightest are the FFT inputs into the distributor, +56.7 ps in A0 against the 542 ps budget, and they must be held there as the distributor is rebuilt at the grade.

Not run or unchecked
--------------------

- No layout was rebuilt or changed, no partition view was written at the grade, and the plan above is untried.
- Only the sign-off command's slack check ran at the grade. Power, drop, electrical limits and every other check of the grade were not run on these layouts.
- Flat timing ran on A0 only, not on B0.
- The classes and the skew and threshold figures come from the diagnostic sessions, which read the runs' exported files and time the lane 0.4 ps more pessimistically than sign-off. The SLVT gain is estimated from the cells' intrinsic delay and drive resistance, not timed.
- Timing through the ``fakeregfile_128x64`` macros rests on their typical-only view with a 10% derate, so those figures are estimates.
