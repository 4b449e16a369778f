Pilaster-TRB integration notes
==============================

The timing recovery bank is delivered as one hardened block, ``trb_top``, which you place twice on the chip, once for each polarization.
It comes in two revisions with the same function and partitions.
Revision A0 is the full outline, and revision B0 gives the east tenth of it to the neighbouring carrier-recovery block.
Each revision serves two grades of the core clock, 1.125 GHz and 1.2 GHz, from one layout, which is signed off at both.
The block carries its own power grid up to M9, and you connect to it only at its edge pins and its M9 supply straps.
Ports and registers are described in the interface document (Pilaster-TRB interface), and behaviour in the specification (Pilaster-TRB specification).

Outline and pins of revision A0
-------------------------------

Revision A0 is 348.624 by 157.41 um (2.215:1), with its long edges north and south.
The data flows from the FFT pins on the south edge through the distributor and the four lanes to the lane output pins on the north edge.
The control logic (APB bridge, register file and reset synchronizers) stands in a column along the east edge, next to the east pins.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left corner (x, y, um)
     - Size (um)
   * - die
     - (0, 0)
     - 348.624 x 157.41
   * - distributor ``u_distributor``
     - (7.776, 2.97)
     - 277.776 x 20.52
   * - lanes ``u_lane0`` to ``u_lane3``, west to east (N = 0 to 3)
     - (3.024 + 78.192 N, 34.83)
     - 68.256 x 115.02
   * - control column
     - (313.794, 0.27)
     - 34.83 x 156.87

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``fft_data``, ``fft_valid``, ``fft_start``, ``clk``
     - south
     - M5
     - x = 8.0 to 270.0 um in bit-plane order, ``clk`` in the middle
   * - ``lane0_*`` to ``lane3_*``
     - north
     - M5
     - above their own lane, from x = 8.0 to 281.0 um
   * - ``scan_*``, ``test_mode``, ``rst_n``, ``presetn``, ``pclk``, ``apb_*``
     - east
     - M4
     - the whole edge, in this order from the south
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - straps from the south to the north edge (see Power)

Every signal pin is a shape of 0.024 by 0.3 um that touches the die edge.
No pin lies on the west edge, and no north or south pin lies in the east tenth of either revision.
The coordinates of every pin are in the generated pin table ``handoff/trb_top_A0_pins.csv``, one line for each pin with its edge, layer and centre, and one for each supply strap.

Revision B0
-----------

Revision B0 is 313.74 by 157.41 um.
Its east edge lies at 0.9 of A0's width, rounded down to the 0.054 um site grid, and the strip from x = 313.74 to 348.624 um of A0's footprint is left to the neighbouring block.
The partitions keep their places, and every north, south and west pin keeps its A0 coordinates, so the wires to the FFT and the equalizers are the same for both revisions.

.. list-table::
   :header-rows: 1

   * - What
     - A0
     - B0
   * - die
     - 348.624 x 157.41 um
     - 313.74 x 157.41 um
   * - east pins
     - at x = 348.624
     - at x = 313.74, same order, layer and heights
   * - control logic
     - column at x = 313.794 and east
     - east ends of the loop filter and output staging strips, and the 7.88 um between lane 3 and the east edge
   * - top clock tree
     - built for A0
     - rebuilt for the moved control logic
   * - pin table
     - ``handoff/trb_top_A0_pins.csv``
     - ``handoff/trb_top_B0_pins.csv``

B0 has the same top logic as A0, which the shrink's equivalence proof checks, and its ports keep A0's budgets.
Its chains have A0's lengths.
The M9 straps east of x = 313.74 go with the strip, so B0 has 29 straps of each supply, the last VDD strap at x = 310.6 and the last VSS strap at x = 307.4.
The VSS bump column at x = 329.0 lies outside B0's die, so B0 has 32 VDD and 28 VSS feed points.
You can confirm that no kept pin moved by comparing the two pin tables.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode, 1.125 GHz grade
     - Functional mode, 1.2 GHz grade
     - Scan shift
     - Uncertainty
   * - ``clk``
     - south
     - 1.125 GHz (888.8 ps)
     - 1.2 GHz (833.3 ps)
     - 100 MHz
     - 27 ps setup, 8 ps hold
   * - ``pclk``
     - east
     - 100 MHz
     - 100 MHz
     - 100 MHz
     - 300 ps

``clk`` and ``pclk`` are asynchronous, and the block crosses between them itself, so you need no timing relation between them.
The two grades share one layout, so a block of either grade has the same netlist, GDS and clock trees, and only the constraints that it is timed with differ.
The timing models give each clock pin its shortest and longest path into the block at each corner, so your clock tree can be balanced against them.

Neighbouring blocks
-------------------

The forward FFT must deliver each 512-bin block in bit-reversed word order.
In beat t of a frame (t = 0 to 63), the bin position that the grid map assigns to slot s of lane L must carry natural bin 8·r(t) + s of subcarrier L, where r is the 6-bit bit reversal.
A fully bit-reversed order, with bins 64s + r(t) in one beat, is not accepted.

Each lane's downstream equalizer receives natural words m = 0 to 63 of a block on 64 consecutive cycles, with ``laneN_start`` on word 0.
``laneN_data`` holds no defined value while ``laneN_valid`` is low.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, not from its clock pin.
If your clock tree brings the edge to the neighbour's registers and to the block's registers at the same time, an input budget is the time from that edge until the data must be at the pin, and an output budget is the time that the block leaves for the wire and the receiving register before the next edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``fft_data``, ``fft_valid``, ``fft_start``
     - ``clk``
     - input 580 ps at 1.125 GHz, 542 ps at 1.2 GHz
     - as in functional mode
   * - ``laneN_data``, ``laneN_valid``, ``laneN_start``
     - ``clk``
     - output 400 ps at 1.125 GHz, 375 ps at 1.2 GHz
     - as in functional mode
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - input 4.0 ns
     - input 4.0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - output 4.5 ns
     - output 4.5 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - input and output 200 ps
     - input and output 3.0 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``pclk``
     - input and output 200 ps
     - input and output 3.0 ns
   * - ``scan_en``, ``test_mode``
     - ``clk`` and ``pclk``
     - held at 0, input 200 ps
     - held at 1, input 3.0 ns
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, at most one core period of the grade from the pin to the synchronizer (888.8 or 833.3 ps), no hold check
     - as in functional mode

The FFT input and lane output budgets are 65% and 45% of the period in both grades, and every other budget is the same in both.
Every minimum delay is 0, so the block meets hold against a neighbour whose data changes at the clock edge.
You meet hold at your own registers against the block's clock-to-output, which the timing models give.
The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives every input, the clock pins included, and that every output drives 10 fF.
The timing models leave that driver out, because your own driver is timed at the chip, and the mode constraints keep it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles

Both resets are asserted asynchronously and released inside through synchronizers, and both must be applied at power-up.
Input beats sampled by the first 4 ``clk`` edges after ``rst_n`` rises are ignored.

Power
-----

The supply pins are the M9 straps of the block's mesh, 1.6 um wide, running over the whole height at a pitch of 10.8 um, VSS at x = 5.0 + 10.8k and VDD at x = 8.2 + 10.8k.
A0 has 32 straps of each supply, the last VDD strap at x = 343.0 and the last VSS strap at x = 339.8.
The abstract offers the supplies on M9 only.
Under them the block's M8 straps run east to west at half that pitch, 5.4 um.

The chip feeds the block through bumps on these straps, 32 feed points for each supply:

.. list-table::
   :header-rows: 1

   * - Supply
     - x (um), k = 0 to 7
     - y (um)
   * - VDD
     - 8.2 + 43.2k
     - 12.0, 55.2, 98.4, 141.6
   * - VSS
     - 26.6 + 43.2k
     - 12.0, 55.2, 98.4, 141.6

The static drop is held to 3% on each rail, with each block buffer macro taken as 2 mW, in both grades.
The top takes 2.0% of it, from the bumps to the partitions' supply pins and the rails of its own cells, and each partition takes 1.0% inside.
The drop counts from ideal supplies at the bumps, so the drop in your bumps and package comes on top of it.
Inside the block each partition's supply pins are the pieces of its own top straps where the top's straps land on it, set once for both levels:

.. list-table::
   :header-rows: 1

   * - Partition
     - Supply pins of each net
     - Top straps that land on them
   * - lane
     - 495 M5 pieces, 0.12 x 0.288 um
     - M6, 0.288 um, VSS centres 4.0 + 10.8k um and VDD 4.384 + 10.8k um from the lane's south edge
   * - distributor
     - 104 M6 pieces, 0.544 x 0.288 um
     - M7, 0.544 um, VSS centres 0.2 + 10.688k um and VDD 1.288 + 10.688k um from the die's west edge

The top's power and drop count each lane at 20 mW in both grades, its three block buffer macros included, because one lane layout serves both grades.

Routing and keep-outs
---------------------

Inside the block the lanes route signals up to M5, the distributor up to M6 and the top up to M7.
M8 and M9 carry only the supply mesh.
The abstract blocks every layer from M1 to M9 over the whole die, so no chip wire may cross the block.
You reach the north and south pins on M5 and the east pins on M4 from outside the die, and the supply straps from above through the bumps.
In B0 the strip east of x = 313.74 um is free of the block on every layer.

Scan and test
-------------

For scan test you hold ``test_mode`` high, which takes both resets straight from their pins past the synchronizers, and raise ``scan_en`` while you shift.
``clk`` and ``pclk`` then run at 100 MHz, and you keep ``rst_n`` and ``presetn`` inactive during the shift.
In functional mode ``test_mode`` and ``scan_en`` must be low, since the block is timed with both held at 0.

The block has 21 chains at its east-edge ports, 20 on ``clk`` and bit 20 on ``pclk``, assigned to levels as the interface document's chain table gives.
Each stage of a chain inverts the data, because the kit's scan flop has only an inverted output.
The shift budgets of 3.0 ns assume a tester that drives the scan inputs 2.5 ns after the clock edge and strobes the outputs 2.5 ns before the next one, each with 0.5 ns of skew.
Every level is laid out again in release 2.0 and placement stitches the chains, so scan patterns must be made from release 2.0's netlists.

Spare cells and metal-only changes
----------------------------------

Both revisions carry spare cells at every level, so that a late change can be made in the metal layers alone.
Each group holds tie cells, inverters, buffers, two-input gates, an AOI and an OAI gate, an XOR gate, a full adder (not in the distributor) and two scan flops, all LVT, as the specification's section on spare cells lists.
Every register of a level has a group within 30 um of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Table
   * - each lane
     - 12
     - a 2 x 6 grid over the logic east of the SRAM column
     - ``handoff/spares/lane.tsv``
   * - distributor
     - 9
     - a row along the strip
     - ``handoff/spares/distributor.tsv``
   * - top, A0
     - 26
     - two in each loop filter strip and each output staging strip, one in the corner east of the distributor, nine in the control column
     - ``handoff/spares/top_A0.tsv``
   * - top, B0
     - 26
     - as A0, with the control column's nine groups moved into the room east of lane 3
     - ``handoff/spares/top_B0.tsv``

Each table lists every spare with its cell, its group and the lower left corner of its place in um.
``make signoff`` writes the tables with the spare check from the routed databases of the release.
A lane's and the distributor's places are in the partition's own coordinates: add the partition's origin from the outline table to get the die's.
The names begin with ``spare_`` followed by the group number, and each group's low tie drives the net ``spare_NN_low``.

To use a spare in a metal-only change:

1. Pick the group nearest the logic that you change, and cells of the kinds you need.
2. Take each input that you use off ``spare_NN_low`` and put it on its new net. Take the output onto its new loads. The spares are dont_touch and locked, so lift dont_touch on the cells and nets that you rewire, and leave them locked.
3. For a register bit, move the spare flop's D input off the low tie. Its output (``QN``, inverted) already drives the next scan input of its chain, so you add loads to that net and the chain stays whole. Scan patterns must be made again, because the bit is no longer constant.
4. The spare flop runs on its level's ungated clock and has no reset. A bit that must hold while its neighbours' clock gate is off needs a hold mux in front of D (for example an ``OAI21x1`` and a ``NAND2x1`` around ``QN``), and a bit that must reset needs the reset in its D logic (an ``AND2x2`` with the active-low reset), so count those gates from the group too. Run such a change through the testbench with gaps in the valid strobes and through the four-state reset check.
5. For a constant 1 use the group's ``spare_NN_tie_high``, whose output is open.
6. Route only the changed nets, and check the result with the sign-off command's frozen check, keeping the base layers.

A round trip from a register to a group and back costs about 77 ps at SS, about 9% of the period at either grade, with 30 um of wire each way and x1 drivers.
A path with less slack than that needs a nearer group, or a change of the base layers.
A change must meet both grades, because one layout serves both.
A spare flop's clock arrives later than that of the registers around it, so time the changed paths with the spare's own clock.

Release 2.1
-----------

Release 2.1 signs off the 1.2 GHz grade on release 2.0's layouts, so a block of release 2.0 is a block of release 2.1 at either grade.
Only the testbench changed, and the hand-off gained a manifest.
Release 2.1's run rebuilt every level and both revisions from the RTL, and the routed databases, DEFs, netlists and parasitics came out equal to release 2.0's byte for byte.
Its GDS files differ from release 2.0's only in the dates that the library and cell headers carry, and its hand-off timing models, abstracts, constraints and pin tables are equal byte for byte.
The masks and the tables of spares are therefore release 2.0's, and everything below on release 2.0 holds for release 2.1.

Each revision's hand-off folder now holds a manifest, ``trb_top_release.txt``, which names the release and the commit that the views were built from, gives the grade of each constraint file and lists each view's SHA-256 digest, so that you can check a received set of views against it.

Release 2.0
-----------

Release 2.0 adds the 1.2 GHz grade.
Every level of both revisions is laid out again from release 1.3's RTL at the 1.2 GHz period, and the same layouts are timed at both grades.
Release 2.0 signed off the 1.125 GHz grade, and release 2.1 signs off both.
The budgets of each grade at the block's pins are given under Clocks, Port budgets and Resets.

.. list-table::
   :header-rows: 1

   * - What
     - Release 2.0 against release 1.3
   * - function and register map
     - unchanged
   * - outlines, pin tables in ``handoff/``, LEF footprints
     - unchanged in both revisions
   * - masks
     - every mask of both revisions changes, base layers included
   * - GDS, netlist, parasitics, timing models, constraints
     - new, from release 2.0's hand-off views
   * - spare cells
     - in every level, none of them used
   * - scan chains
     - stitched again

Every layer of every level was laid out again, so no mask of release 1.3 serves release 2.0.
The loss-of-lock flag, which release 1.3 made in the top's metal from spare cells, now comes from the RTL in every layout.
Software sees release 1.3's register map: ``STATUS`` bits 7:4 are ``LOST`` (bit 4+n for lane n), and ``ID`` bits 15:8 read 0x02.
The interface document gives the full behaviour of ``LOST``.
Read ``ID`` bits 15:8 to tell a block with ``LOST`` from one of release 1.2 or earlier (0x01).
Nothing in the register map tells the two grades apart.
The spare cells of every level are free again for a later metal-only change, and the spare buffer that release 1.3 put on ``scan_in[19]`` is gone.

The hand-off constraints give each port budget against one register of the top for each clock, the one whose clock arrival lies nearest the mean at SS, TT and FF alike (the reference pin of each ``set_input_delay`` and ``set_output_delay``). The register nearest the mean at SS alone arrived 18 ps early at FF in release 2.0's layout, which the FFT inputs' hold lost in flat timing.
That register is chosen on the layout, so read the reference pins from release 2.0's constraints, not from release 1.3's.

Hand-off views
--------------

``make handoff_top`` writes the views of both revisions into ``build/handoff/A0`` and ``build/handoff/B0`` from the routed databases in ``build/top`` and ``build/top_b0``.
``make handoff_top_a0`` writes A0 alone, and ``HANDOFF_SOURCE_A0`` and ``HANDOFF_SOURCE_B0`` name other database folders.
The B0 half fails, and so does ``make handoff_top``, until B0's routed database exists.
A run also fails when its database changes while the views are written, because the views would then come from two databases.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``trb_top.gds``
     - the layout, with the partitions and the kit's cells merged in (the block buffer SRAMs are empty cells, since the kit has no layout for them)
   * - ``trb_top.lef``
     - the abstract: signal pins, supply pins on M9 only, every layer from M1 to M9 blocked over the die
   * - ``trb_top_SS.lib``, ``trb_top_TT.lib``, ``trb_top_FF.lib``
     - timing models of the functional mode for both grades, each written with only its own corner's libraries loaded and without the input driver
   * - ``trb_top.v``
     - the routed netlist of the top, with the partitions as instances of ``trb_lane`` and ``trb_distributor``
   * - ``trb_top_SS.spef``, ``trb_top_TT.spef``, ``trb_top_FF.spef``
     - parasitics of the top's wires, one file for each corner name
   * - ``trb_top_func.sdc``, ``trb_top_shift.sdc``
     - the constraints of each sign-off mode at 1.125 GHz, as the timer holds them after reading them
   * - ``trb_top_func_1200.sdc``, ``trb_top_shift_1200.sdc``
     - the same at 1.2 GHz
   * - ``trb_top_pins.csv``
     - the pin table, also kept in the repository under ``handoff/``
   * - ``trb_top_release.txt``
     - the release, the commit that the views were built from, the grade of each constraint file, and the SHA-256 digest of each view
   * - ``sources.sha256``, ``handoff.log``
     - digests of the database files that the views came from, and the run's messages

Every file but the constraints serves both grades, because the grades share one layout and a timing model's arcs don't depend on the period.
Take the constraints of the grade that you integrate.
The kit has one set of extraction rules, so the three SPEF files hold the same parasitics, and each says so in its second line.
The partitions' own netlists and parasitics come from their own builds, and their timing is in their views, which the top's timing models include.
The mode constraints are in ps and fF.
Their input and output delays name the clock pin of the register nearest the mean clock arrival at every corner as their reference, so they apply to the block's netlist and not to the abstract.
The timing models leave out the exceptions that name an end point (the clock crossings, and the hold check from the test inputs to ``pclk``).
These lie between the block's own registers or on inputs that the functional mode holds constant, and every port arc of the models is on the port's own clock.

Estimates
---------

The block buffer SRAMs have only a typical Liberty view, so timing through them inside the lanes is an estimate and carries a 10% derate.
Each of them is taken as 2 mW for the block's power and drop, so the drop figures are estimates too.
The ports of the lanes are registered, so no arc of the top's timing models runs through an SRAM.
