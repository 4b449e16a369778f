Pilaster-TRB design review
==========================

The plan was reviewed before any design work by readers who had no part in it and were given only the requirements and the plan.
Each finding below shows a failing case, and the plan was fixed before the specification was written.
A second reading of the plan and the requirements found two more cases (R2-1 and R2-2), which were settled in the specification and the reference model.
One later change of the architecture (R3-1) came from a placement run and was checked the same way.
The reshape of the outline to 2.2:1, with wider and shorter lanes and a taller distributor, was reviewed the same way before its layout (R4-1 to R4-8), from the requirements, the plan, the specification's limits and the new floorplan section.
The spare cells of release 1.2 were reviewed the same way from the requirements and the specification's section on spare cells, after the first trial layouts (R5-1 to R5-5).
The loss-of-lock flag of release 1.3 was reviewed the same way from the requirements, the specification's section on the loss-of-lock flag, the patch, its routing method and the rebuild of release 1.2, after the first trial routes of the patch and before the release run (R6-1 to R6-7).
The 1.2 GHz grade was reviewed the same way from the requirements, the grade's plan and limits, and release 1.3's layouts timed at 0.8333 ns, after the first trial layouts of the lane and the distributor and before the top was laid out (R7-3 to R7-8). R7-1 and R7-2 are the two findings made in the grade's limits.
The last column names the testbench run, the model check or the run record that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With back-to-back frames the update reached the phasor register at word 18 of the next block, so one block was rotated with two timing words and the switch moved with idle cycles.
     - medium
     - A pending and an active timing word register; the active one loads at each block's ramp start. The specification states the cycle rule S_n' ≥ S_n + 78.
     - bench runs ``test=timing`` (blocks on both sides of the rule) and ``test=workload`` (the gap sweep G = 0 to 20); model check of the latency rule
   * - DR-2
     - Counted at the ports, the loop took 19 cycles against a bound of 18.
     - medium
     - End point defined as the phasor register of word 0, upper window ending by word 59, one-stage base multiply, merged filter output. The loop takes 12 cycles.
     - bench run ``test=workload`` prints ``FIGURE loop_latency_cycles``, held to 18 by the locked goal
   * - DR-3
     - An accumulator that added the filter output made a positive error grow by half each block.
     - medium
     - τ ← τ - (Kp·e + I), with the sign derived in the specification.
     - bench run ``test=loop`` (four offsets, error falls, STATUS reads locked); model check of the band-edge sign
   * - DR-4
     - A fully bit-reversed FFT puts bins 64s + r(t) in one beat, which one read a cycle can't reorder.
     - low
     - The word-reversed order is stated in the specification and the interface.
     - every bench run drives the stated order
   * - DR-5
     - Registers behind a valid or write gate got no edge in reset and kept old or unknown values.
     - high
     - The local reset is part of every gate's enable, and status registers are also enabled by their set conditions.
     - bench run ``test=reset_min`` (both resets at minimum length after random traffic, every register read back); the four-state reset simulation
   * - DR-6
     - A core reset between the core's acknowledge and the bridge's second synchronizer stage ended a read as OKAY with zeros.
     - medium
     - The core half of the handshake resets only while its synchronized request is low and answers a request in reset with an error bit that crosses as qualified data.
     - bench run ``test=reset_apb`` (core reset in every clk cycle of a read and a write, APB reset in every pclk cycle)
   * - DR-7
     - The first floorplan left plain top areas of about 97 by 34 um, over the 12 um channel limit.
     - high
     - The distributor became a strip under the lane row, with lanes 65 um wide. The die is now 333.9 by 160.9 um, with 9.9 um channels.
     - the floorplan check of top areas in A0 and B0
   * - DR-8
     - About 66 output pins of lane 3 lay inside B0's east tenth, where they may not move.
     - medium
     - Every north and south pin lies west of B0's east tenth from A0 on: the FFT pins up to x = 270, the lane outputs up to x = 281 on the reshaped outline, where the tenth begins at 282.366.
     - the floorplan check of pin spans
   * - DR-9
     - Three macros of 33.6 um left 0.8 um gaps in a 104 um lane, and the pins face east only in MY.
     - low
     - A 119.5 um lane with gaps of about 3.4 um, macros in MY.
     - the floorplan check of macro orientation; sign-off's macro check
   * - DR-10
     - A 256-entry table gave sin(0) = 2 LSB, so a zero timing word changed the bins.
     - low
     - A 257-entry quarter-wave table.
     - bench run ``test=timing``; model checks at quadrant ends
   * - DR-11
     - An odd select reach makes the identity code R/2 a fraction.
     - low
     - Even values only, checked at elaboration.
     - elaboration check in the select network; model check
   * - DR-12
     - A distributor ordered by position carries all 640 input bits across every vertical cut, which a 15.5 um strip can't route.
     - high
     - The distributor is built by bit plane, and the crossing to the lanes is done in the top's wiring on M6 and M7.
     - the distributor's global route with no crowded gcell, record distributor_congestion.rst in runs/
   * - DR-13
     - Every macro input needs 50 ps of hold, which left about -18 ps at 1,728 endpoints with balanced clocks.
     - low
     - The macro clock pins take their own leaf of the lane's register tree, launched about 25 ps early, and the remaining hold buffers are counted in the lane's area.
     - lane sign-off hold at FF (+8.0 ps) and the count of 1,525 hold buffers, record lane_route.rst in runs/
   * - DR-14
     - Gating D1 with ``fft_valid`` from the pin left about 50 ps after the input delay and the gate's setup.
     - low
     - D1 is not gated. Gating starts at D2 with the registered valid.
     - the distributor's FFT input paths at the slow corner (+81 ps placed), record placement.rst in runs/
   * - R2-1
     - A saturating timing accumulator reaches its limit after about 25,000 blocks (1.4 ms) under a constant 20 ppm sampling-clock offset, then loses lock.
     - high
     - The accumulator wraps modulo one turn per bin, which changes every phase by whole turns. Only the integrator saturates.
     - bench run ``test=loop`` (tracking across the wrap with no filter saturation); model check of the wrap
   * - R2-2
     - A grid map written in two APB writes during traffic steered blocks with mixed bins, and a window change inside a block corrupted its error.
     - high
     - Maps and windows are written to staging registers and committed together. The distributor and each lane take the committed state only when a frame starts while no frame is open, for the same frame.
     - bench run ``test=commit`` (8 commits in back-to-back traffic, every block of each transition matched to the old or the new state); model check of the commit rule
   * - R3-1
     - The one-hot decode of the 32 select codes, shared by all 20 planes, ran 1,024 select lines along the whole distributor strip. The placed strip failed global routing with 9,878 crowded gcells (M6 at 124%).
     - high
     - Each plane decodes the 160 code bits itself, in a module of its own that synthesis keeps. SELECT_REACH was then recounted and set to 28.
     - the distributor's global route with no crowded gcell, recorded in runs/
   * - R4-1
     - The lane's 424 rows at 68.256 um hold the placed netlist at 52.99%, which leaves about 0.7 um2 for the clock tree and hold cells before 53%.
     - medium
     - None. The target is judged on the placed netlist, and the routed figure, with the tree and the hold cells, is recorded beside it.
     - the floorplan check on the lane's detailed placement (53.0%); the routed utilization in the runs table
   * - R4-2
     - The distributor's planes end at x = 270, so the east 15.6 um of the strip had no stated content, and over the planes alone the strip is 52.7% full.
     - medium
     - The specification states what the east end holds (select code, reset and scan pins and the logic placed beside them). The target counts the whole core.
     - the floorplan check on the distributor's detailed placement (49.7%)
   * - R4-3
     - The corner east of the distributor (286.6 to 313.8 by 0.27 to 23.49 um) was in no region of the floorplan table, so as tabled it was a plain area 28 um wide.
     - medium
     - The table lists the corner as part of lane 3's loop filter region, as the layout builds it.
     - the floorplan check of plain areas in A0 and B0
   * - R4-4
     - The VSS bump column at x = 329.0 lies east of B0's edge at 313.74, so B0 has 28 VSS feed points against 32 for VDD.
     - medium
     - B0's sign-off takes B0's own bump set without that column, and its drop is judged on it.
     - the project's own drop check on B0 with that bump set (checks/top_ir.py), since sign-off's drop check is open at the top
   * - R4-5
     - Plane 0 at x = 7.8 feeds lane 3, whose inputs run to x = 305.9, a top wire of about 309 um against the 290 um of the first plan.
     - medium
     - None. The port budget of the specification covers wires up to 330 um across the lane row.
     - the top's sign-off timing at the slow corner
   * - R4-6
     - B0's east tenth was taken as 0.81 of A0's width (282.385), while B0's edge is floored to the site grid, so the tenth begins at 282.366.
     - low
     - The figures are corrected, and the floorplan check takes B0's edge on the site grid.
     - the floorplan check of pin spans
   * - R4-7
     - The lane's 115.05 um, the staging strip's 7.26 um, the strips' 302.8 um and the control column's 34.8 um were off the row and site grids.
     - low
     - The lane is 115.02 um (424 rows and the margins), the staging strip 7.29 um, the strips 302.832 um and the control column 34.83 um.
     - the floorplan stage's own grid rounding; the floorplan check
   * - R4-8
     - The pin rule x ≤ 270 of DR-8 no longer holds for lane 3's outputs, which end at x = 281.
     - low
     - DR-8's fix is restated as west of B0's east tenth.
     - the floorplan check of pin spans
   * - R5-1
     - A spare flop joined to the nearest free-running leaf after the tree is built could land on a net that feeds a partition's or an SRAM's clock pin, which lead the registers on purpose, and would then be early against its neighbours and load that clock. Groups in strips whose registers are all gated are far from a free-running leaf.
     - high
     - The join takes only leaf nets of the level's own registers, never one that reaches a macro or a partition. The spares stay off the tree while it is built, against the review's proposal to build them in, because with the spares as sinks the top missed its global route floor in a trial. The spare check reports each spare flop's clock against the registers within its reach.
     - the spare check (``make spares``) on every routed level; runs/spares.rst and the release 1.2 record
   * - R5-2
     - A spare flop is ungated and has no reset, so rewiring only D and its output does not make a bit that holds with its gated neighbours or resets with them; a datapath bit would shift when valid is low, and a status bit would hold X through reset.
     - medium
     - The integration notes give the hold mux (``OAI21x1`` and ``NAND2x1`` around ``QN``) and the reset term (``AND2x2`` with the active-low reset) to build from the group, and ask for the testbench and the four-state check on such a change.
     - no change is made in this release; the next metal-only change is judged by the testbench and the four-state check
   * - R5-3
     - Every control column group at the top had a ``pclk`` flop, though the only ``pclk`` registers sit near the APB bridge, so most of them were out of reach of any ``pclk`` register and hung on clock branches up to 69 um long.
     - low
     - A group's second flop runs on ``pclk`` only where ``pclk`` registers lie within the reach of the group.
     - the spare check, which fails on a spare flop with no register of its clock within the reach
   * - R5-4
     - Each low tie drives 30 inputs (28 in the distributor) and is dont_touch, so a fanout limit below 30 would fail every group.
     - low
     - None. The kit's libraries give the tie cells no capacitance or fanout limit and the constraints set none; the specification states the load.
     - sign-off's electrical check at every level
   * - R5-5
     - The 77 ps of a round trip to a group assumes x1 drivers and a route as long as the distance.
     - low
     - The specification states both, and that synthesis and repair use no logic cell weaker than x1.
     - ``make spare_reach``
   * - R6-1
     - In B0, ``LOST`` 0 and ``LOST`` 1 ran 110 to 130 um from their flops' ``QN`` to the read data at group 24 and broke the 320 ps slew limit at five pins (425 ps at ``spare_24_OAI21x1_0/A2``). Lane 0's loss register drove 80 um at 308 ps.
     - high
     - Spare ``BUFx4`` cells beside ``LOST`` 0 and 1 and spare ``BUFx2`` cells beside the loss registers of lanes 0 and 1 now drive those nets. The merge stage of the patch fails on any slew, load or fanout violation.
     - the merge stage's electrical count (0 in both revisions); sign-off's electrical check of top, top_b0 and top_b0_metal
   * - R6-2
     - The project's own proof of the patched tops against the new RTL ended undecided: the eight spare flops that hold ``LOST`` and the loss registers have no partner by name, and without a named reset the checker found no relation between the registers.
     - medium
     - The proof reads a copy of the netlist in which the eight flops carry the RTL's register names from the patch's register lines, with every connection as it is. Naming the resets instead had not ended after 9 minutes.
     - routed_equivalence_top and routed_equivalence_b0 in ``make signoff``; the release 1.3 record
   * - R6-3
     - The scratch layout held clock nets without their non-default rule, so 2.6% (A0) and 3.6% (B0) of the patch's new wire lay nearer a clock wire than its rule's spacing, against 0.1% in release 1.2.
     - medium
     - Held wires of a rule net are grown by the spacing that the rule adds, so the router keeps the new wires at the rule's spacing.
     - ``eco/hold_wires.py``; the release 1.3 record
   * - R6-4
     - ``build/top`` and ``build/top_b0`` hold the patched tops, but the top's own layout stages and B0's outline stages write the same folders, so ``make b0_check`` would have placed and routed the new RTL over the patched top.
     - medium
     - Those stages refuse the two folders, and ``make signoff`` calls only the proof and picture steps that read them.
     - ``make LEVEL=top gds`` fails with a message
   * - R6-5
     - B0's tables of the patch's spares and paths were not written, because the trial B0 was merged before the report step joined the stage.
     - low
     - The merge stage writes both tables for each revision.
     - ``build/top*/reports/patch_*.tsv``; the release 1.3 record
   * - R6-6
     - ``ln -sfn`` into an existing ``build/lane`` folder nests the link, so the top would read a lane built from this checkout.
     - low
     - ``make base`` refuses a real ``build/lane`` or ``build/distributor`` folder.
     - ``make base``
   * - R6-7
     - Variables given on the command line of ``make signoff`` reached release 1.2's make through the environment, and the base check covered only netlists and DEFs, not the databases that the patch reads or the partitions' views.
     - low
     - Release 1.2's make runs in a clean environment, the partitions' views join the digests, and the patch stage holds each base database to its checked DEF by writing it again.
     - ``make base_check``; the metal patch stage's log
   * - R7-1
     - The 1.125 GHz top counted each lane at 18 mW and the 1.2 GHz top at 20 mW, yet both grades judge one lane layout. A lane with 14 mW of logic at 1.2 GHz draws at least 13.1 mW at 1.125 GHz, 1.1 mW over its count.
     - high
     - Both grades count each lane at 20 mW. The lane's logic power (its run's power less what the run counts for its three macros) plus 2 mW for each macro must stay under 20 mW at each grade.
     - ``checks/lane_power.py`` in the own checks, on the lane's run at each grade, and its bad input ``tests/cases/lane_power_over``
   * - R7-2
     - A die area goal with a maximum alone passes a lane one grid step wider (68.688 x 115.02 um, 7,900.5 um2), and the lane's width followed its synthesized area.
     - medium
     - Each grade's goal is a window around release 1.3's die area, with a file of its own for B0. The lane's width is held at 68.256 um, since at 0.8333 ns its synthesized area gave 69.120 um.
     - the die area goals of lane_1200, distributor_1200, top_1200 and top_b0_1200
   * - R7-3
     - At 0.8333 ns a register on a port path may be clocked at most 41.67 ps from the mean (5% of the period), against 44.44 ps at 0.8888 ns. Release 1.3's top read 42.8 ps (A0) and 44.1 ps (B0) at SS, on ``lane_logic[0].u_output_stage.out_valid`` behind its clock gate.
     - high
     - The tops are laid out again at 0.8333 ns, and sign-off's clock check of the new layouts at the grade decides. No change to the tree was made ahead of it. Release 2.0's port registers lie within 31.0 ps (A0) and 32.7 ps (B0) of the mean.
     - sign-off's clocks check of top_1200 and top_b0_1200 (pass in runs/release_2_0.rst)
   * - R7-4
     - Bounding the core to APB read path by one core period left -12.1 ps in B0 and +8.5 ps in A0 at SS on release 1.3's layouts, in func and shift. The path passes a chain of eight hold buffers (648 ps at SS) that the pclk path into ``apb_prdata`` needs under 300 ps of hold uncertainty.
     - high
     - The layouts are built against the grade's bound of 833.3 ps, so repair sees the path. A fixed bound of 888.8 ps in this direction, which the bridge's sampling two pclk cycles after the acknowledge would also allow, was kept in reserve and not needed: the path meets the bound by +20.4 ps in B0 and by +30.0 ps in A0's shift mode at 1.2 GHz, and A0's func mode by at least its worst slack of +21.0 ps.
     - sign-off's slack check of top, top_1200, top_b0 and top_b0_1200 (runs/release_2_0.rst)
   * - R7-5
     - With the outline held, the lane placed at 53.76% at 0.8333 ns against the floorplan check's 54%, so its placed logic may grow by only about 18 um2. The distributor placed at 51.2% while the layout timed the scan enable at the core period.
     - medium
     - The layout's constraints give the scan enables no setup budget, which no sign-off mode times at the core period. The specification's sizes give the lane's room at the held width (3,312 um2 of logic).
     - the floorplan checks of the lane and the distributor in CI and in the own checks
   * - R7-6
     - The grade's plan gave the lane's logic power at 1.125 GHz as 10.98 mW. Release 1.3's lane run reads 35.713 mW with 24.624 mW in its macros, so 11.09 mW.
     - low
     - The figure is corrected. The lane power check reads the figures from each run.
     - ``checks/lane_power.py``
   * - R7-7
     - The distributor's scan enable budget in func had been lowered from the specification's 500 ps to 450 ps at both grades, for a layout miss that the layout's own constraints now avoid. Sign-off holds the enable at 0 in func, so nothing times the 450 ps.
     - low
     - The func constraints and both configurations are back at 500 ps.
     - sign-off's sdc check of distributor and distributor_1200
   * - R7-8
     - The specification gave only the 1.125 GHz figures (888.8 ps, the FFT input at 580 and 630 ps, the lane outputs at 400 ps, 262 ps for skew on D2 to L1).
     - low
     - The specification's section on clock grades gives both grades in one table, with the derivation at 0.8333 ns (206 ps for skew on D2 to L1).
     - sign-off's sdc check of the eight configurations
