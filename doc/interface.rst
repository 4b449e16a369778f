Pilaster-TRB interface
======================

The timing recovery bank is seen from outside through its FFT input bus, four lane output buses, an APB slave and the scan ports.
Every signal is active high unless its name ends in ``_n`` (``rst_n``, ``presetn`` is also active low).
The core clock ``clk`` runs at 1.125 GHz and the APB clock ``pclk`` at 100 MHz, asynchronous to it.
All datapath ports are sampled or launched on the rising edge of ``clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.125 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - core reset, asserted low asynchronously, released through a synchronizer
   * - ``fft_data``
     - in
     - 640
     - ``clk``
     - south
     - 32 bin positions, position p in bits 20p+19 to 20p, I in the low 10 bits and Q in the high 10 bits
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - south
     - a beat of a frame is on ``fft_data``
   * - ``fft_start``
     - in
     - 1
     - ``clk``
     - south
     - first beat of a frame, qualified by ``fft_valid``
   * - ``laneN_data`` (N = 0 to 3)
     - out
     - 160
     - ``clk``
     - north
     - eight rotated bins of subcarrier N, bin s in bits 20s+19 to 20s
   * - ``laneN_valid``
     - out
     - 1
     - ``clk``
     - north
     - ``laneN_data`` holds a word of a block
   * - ``laneN_start``
     - out
     - 1
     - ``clk``
     - north
     - word 0 of a block, high only with ``laneN_valid``
   * - ``pclk``
     - in
     - 1
     - 
     - east
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - east
     - APB reset, asserted low asynchronously, released through a synchronizer
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - east
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - east
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - east
     - APB write
   * - ``apb_paddr``
     - in
     - 8
     - ``pclk``
     - east
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - east
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - east
     - read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - east
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - east
     - error response, valid while ``apb_pready`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - high in scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - east
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 21
     - ``clk`` or ``pclk``
     - east
     - chain inputs, see the chain table
   * - ``scan_out``
     - out
     - 21
     - ``clk`` or ``pclk``
     - east
     - chain outputs, tied low in the RTL and driven by the stitched chains in the netlist

Scan chains at the top ports
----------------------------

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Clock
   * - 4L to 4L+3 (L = 0 to 3)
     - lane L, its chains 0 to 3
     - ``clk``
   * - 16, 17
     - distributor, its chains 0 and 1
     - ``clk``
   * - 18, 19
     - top, own registers
     - ``clk``
   * - 20
     - top, own registers
     - ``pclk``

Lane partition ports (``trb_lane``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top, registered at the pin
   * - ``in_data``
     - in
     - 160
     - south
     - eight bins of the lane's slots, slot s in bits 20s+19 to 20s
   * - ``in_valid``, ``in_start``
     - in
     - 1 each
     - south
     - beat and frame start, as ``fft_valid`` and ``fft_start`` two cycles later
   * - ``out_data``
     - out
     - 160
     - north
     - rotated word, natural bins 8m to 8m+7
   * - ``out_valid``, ``out_start``
     - out
     - 1 each
     - north
     - word valid, word 0
   * - ``ted_value``
     - out
     - 16
     - south
     - band-edge error of the last block, signed
   * - ``ted_valid``
     - out
     - 1
     - south
     - one-cycle strobe for ``ted_value``
   * - ``timing_word``
     - in
     - 16
     - south
     - timing word from the loop filter, registered at the pin every cycle
   * - ``cfg_window``
     - in
     - 12
     - south
     - committed band-edge window, start word in bits 5 to 0 and gap in bits 11 to 6
   * - ``flag_cut``, ``flag_long``, ``flag_early``
     - out
     - 1 each
     - south
     - one-cycle frame error strobes
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - chains 0 to 3

Distributor partition ports (``trb_distributor``)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset from the top, registered at the pin
   * - ``in_data``
     - in
     - 640
     - south
     - the FFT bus, in bit-plane order along the edge
   * - ``in_valid``, ``in_start``
     - in
     - 1 each
     - south
     - ``fft_valid`` and ``fft_start``
   * - ``out_data``
     - out
     - 640
     - north
     - output o (lane o/8, slot o mod 8) in bits 20o+19 to 20o, in bit-plane order along the edge
   * - ``out_valid``, ``out_start``
     - out
     - 4 each
     - north
     - one copy for each lane
   * - ``sel``
     - in
     - 160
     - north
     - committed select code of output o in bits 5o+4 to 5o
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - north
     - chains 0 and 1

Register map
------------

Registers are 32 bits wide at word addresses.
Bits not listed read 0 and are ignored on writes.
An access to an address that is not listed completes with ``apb_pslverr`` high, reads 0 and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - 31:16 = 0x5452, 15:8 = 0x02, 7:0 = ``SELECT_REACH``
     - RO
     - 
     - identification; bits 15:8 are the register map's version, 0x02 from release 1.3 on (0x01 had no ``LOST``)
   * - 0x04
     - ``CTRL``
     - 0 ``COMMIT``
     - WO, reads 0
     - 0
     - writing 1 copies every staging grid and window register into the committed registers
   * - 0x08
     - ``STATUS``
     - 3:0 ``LOCKED`` (bit n for lane n), 7:4 ``LOST`` (bit 4+n for lane n)
     - 3:0 RO, 7:4 W1C
     - 0
     - lock detector state, and a sticky flag of each loss of lock
   * - 0x0C
     - ``FRAME_ERR``
     - 4n ``CUT``, 4n+1 ``LONG``, 4n+2 ``EARLY`` for lane n
     - W1C
     - 0
     - sticky frame error flags
   * - 0x10 + 8n
     - ``GRID_n_A``
     - 8j+4:8j code of slot j, j = 0 to 3
     - RW
     - R/2 in every code
     - staging select codes of lane n, slots 0 to 3
   * - 0x14 + 8n
     - ``GRID_n_B``
     - 8j+4:8j code of slot 4+j, j = 0 to 3
     - RW
     - R/2 in every code
     - staging select codes of lane n, slots 4 to 7
   * - 0x30 + 4n
     - ``WINDOW_n``
     - 5:0 start word a, 13:8 gap g
     - RW
     - a = 0, g = 56
     - staging band-edge window of lane n
   * - 0x40 + 4n
     - ``LOOP_n``
     - 0 ``ENABLE``
     - RW
     - 0
     - loop filter of lane n enabled
   * - 0x50 + 4n
     - ``GAIN_n``
     - 11:0 Kp, 27:16 Ki
     - RW
     - Kp = 64, Ki = 4
     - loop gains of lane n
   * - 0x60
     - ``LOCK_THRESH``
     - 15:0
     - RW
     - 256
     - largest \|e\| counted as locked
   * - 0x70 + 4n
     - ``TIMING_n``
     - 15:0
     - RW
     - 0
     - reads the timing word T of lane n; a write sets the accumulator to the value times 256 and clears the integrator
   * - 0x80 + 4n
     - ``ERROR_n``
     - 31:0, e sign-extended
     - RO
     - 0
     - last band-edge error captured by the loop filter of lane n, enabled or not

A write of ``WINDOW_n`` with g = 0 or a + g + 3 > 59 is refused: the register keeps its value and the write completes with ``apb_pslverr`` high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of ``FRAME_ERR`` in the cycle that a lane sets the same flag
     - the flag stays set
   * - write of ``TIMING_n`` while an error is in the loop filter pipeline
     - the order is free; write ``TIMING_n`` with the loop disabled
   * - write of ``GAIN_n``, ``LOOP_n`` or ``LOCK_THRESH`` while an error is in the filter pipeline
     - the order is free: that error uses the old or the new value
   * - write of a staging register during a frame
     - no effect on any frame until a commit
   * - ``CTRL.COMMIT`` during traffic
     - takes effect at the next frame that starts while no frame is open; a frame that starts during the commit's APB transfer takes the whole old or the whole new state
   * - read of ``STATUS``, ``ERROR_n`` or ``TIMING_n`` in the cycle that the filter updates it
     - the order is free: the old or the new value
   * - write of ``STATUS`` with 1 in bit 4+n at the core edge that sets ``LOST`` n
     - ``LOST`` n is set after that edge
   * - write of ``LOOP_n`` with ``ENABLE`` = 0 while an error that ends the lock of lane n is in the filter pipeline
     - the order is free: ``LOST`` n sets if the write takes effect at the edge that clears the lock count or later, and stays 0 if it takes effect earlier (the specification's section on the loss-of-lock flag gives the edges)
   * - write of ``LOCK_THRESH`` while an error of lane n is in the filter pipeline
     - the order is free: the error is compared with the old threshold if the write takes effect at the edge that updates the lock count or later, with the new one otherwise, and ``LOST`` n follows that comparison
   * - read of ``STATUS`` at the core edge that sets ``LOST`` n
     - the read returns ``LOST`` n as it was before that edge (0), and ``LOCKED`` n = 0, which fell one edge earlier; the next read returns ``LOST`` n = 1
   * - ``rst_n`` low at the edge that clears the lock count or at the edge that would set ``LOST`` n
     - the reset wins: ``LOST`` n is 0 after the reset
   * - APB transfer cut by ``presetn``
     - abandoned; a write may or may not have taken effect, a read has no effect
   * - APB transfer cut by ``rst_n``
     - ends normally with the data read before the reset, or with ``apb_pslverr`` high and read data 0; never normally with cleared data; a write that ends normally took effect before the reset
   * - APB transfer while the core is in reset
     - ``apb_pslverr`` high, read data 0, no effect
   * - frame cut by ``rst_n``
     - discarded; no output word of it leaves after the reset
