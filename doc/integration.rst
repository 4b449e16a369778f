Pilaster-TRB integration notes
==============================

The timing recovery bank is delivered as one hardened block with its own power grid up to M9, placed twice on the chip, once for each polarization.
These notes say what the chip top must provide and what it receives.
Ports and registers are in the interface document, and behaviour in the specification.

Neighbouring blocks
-------------------

The forward FFT must deliver each 512-bin block in bit-reversed word order.
In beat t of a frame (t = 0 to 63), the bin position that the grid map assigns to slot s of lane L must carry natural bin 8·r(t) + s of subcarrier L, where r is the 6-bit bit reversal.
A fully bit-reversed order, with bins 64s + r(t) in one beat, is not accepted.
The FFT's last butterfly stage may spend up to 580 ps of the 888.8 ps period before the ``fft_*`` pins, measured from the mean clock arrival at the block's registers.

Each lane's downstream equalizer receives natural words m = 0 to 63 of a block on 64 consecutive cycles, with ``laneN_start`` on word 0, and must capture them within 400 ps of the end of the cycle.
``laneN_data`` holds no defined value while ``laneN_valid`` is low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 1.125 GHz in functional mode, 100 MHz in scan shift; the block's tree starts at the south-edge pin
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``; east edge
   * - ``rst_n``
     - low for at least 16 ``clk`` cycles; asserted asynchronously, released inside through a synchronizer
   * - ``presetn``
     - low for at least 4 ``pclk`` cycles; asserted asynchronously, released inside through a synchronizer

Both resets must be applied at power-up.
Input beats sampled by the first 4 ``clk`` edges after ``rst_n`` rises are ignored.

Test
----

``test_mode`` is held high through scan test and low in functional mode, and ``scan_en`` is low in functional mode.
The block has 21 scan chains at its east-edge ports: 20 on ``clk`` and bit 20 on ``pclk``.
Each stage of a chain inverts the data, because the kit's scan flop has only an inverted output.

Floorplan and pins
------------------

Revision A0 is 333.936 by 160.92 um, and revision B0, the outline-shrink revision, will be 300.542 by 160.92 um.
The FFT pins lie on the south edge and the lane output pins on the north edge, all between x = 8.0 and 270.0 um in both revisions.
APB, scan, test, reset and ``pclk`` pins lie on the east edge, which moves with B0.
No pin lies on the west edge.
The block uses M1 to M7 for signals, and M8 and M9 for its supply mesh, whose top straps are its supply pins.

Hand-off views
--------------

Each level's routed database, GDS, netlist and parasitics (SPEF) are written by its routing and GDS stages, and the partitions' LEF abstracts and Liberty views for the slow, typical and fast corners by their views stage.
The top's own LEF and Liberty views for the chip, and revision B0, are not built yet.
Timing through the block buffer SRAMs rests on their typical-only model with a 10% derate, so those paths are estimates.
