Pilaster-TRB specification
==========================

Pilaster-TRB is the timing recovery bank of a coherent optical receiver DSP.
It takes the forward FFT output of one polarization, 32 bins per cycle, and returns four streams of rotated bins, one for each digital subcarrier, 8 bins per cycle each.
Each subcarrier lane estimates its timing error once per 512-bin block by Godard band-edge correlation.
A proportional-integral loop filter turns that error into a timing word, and the lane removes the timing offset by multiplying every bin by a linear phase ramp ahead of the subcarrier's inverse FFT.
The datapath runs on the core clock ``clk`` at 1.125 GHz (period 888.8 ps) or, in the faster grade, at 1.2 GHz (833.3 ps).
Configuration and status go through an APB slave on ``pclk`` at 100 MHz, asynchronous to ``clk``.
The chip carries two of these blocks, one for each polarization.

Ports and registers are listed in the interface document (Pilaster-TRB interface).
This document gives the behaviour, the arithmetic and the implementation plan that the RTL, the reference model and the testbench follow.

Levels
------

The block is built as three levels.
The lane and the distributor are hardened partitions, and the top instantiates them as macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
     - Signal layers
   * - top
     - ``trb_top``
     - 1
     - 9,000 of its own
     - 5 partitions
     - M1 to M7
   * - distributor
     - ``trb_distributor``
     - ``u_distributor``
     - 22,000
     - none
     - M1 to M6
   * - lane
     - ``trb_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - 3 ``fakeregfile_128x64``
     - M1 to M5

M8 and M9 carry only power.

Data formats
------------

A bin is 20 bits.
I is in bits 9 to 0 and Q in bits 19 to 10, both signed two's complement from -512 to 511.
A word is 8 bins (160 bits), bin s in bits 20s+19 to 20s.
The FFT bus carries 32 positions, position p in ``fft_data[20p+19:20p]``.

A frame is 64 beats with ``fft_valid`` high, the first of them flagged by ``fft_start``.
``fft_start`` is ignored while ``fft_valid`` is low.
Idle cycles may fall between frames or inside a frame, in any number.

FFT order
~~~~~~~~~

The FFT delivers a block in bit-reversed word order.
Let r(t) be the 6-bit bit reversal of t (r(1) = 32, r(2) = 16, r(3) = 48, and so on).
In beat t of a frame (t = 0 to 63), the input position that the grid map assigns to slot s of lane L carries natural bin 8·r(t) + s of subcarrier L.
The distributor steers positions to lane slots, and the block buffer undoes r.
A fully bit-reversed FFT, in which a beat holds bins 64s + r(t), can't be reordered by one read a cycle and is not supported.

Each lane output carries word m (0 to 63) of a block as natural bins 8m to 8m+7.
``laneN_start`` flags word 0, and the 64 words of a block leave on 64 consecutive cycles.

Pipeline
--------

Cycles are counted in rising edges of ``clk``.
A beat sampled at the ``fft_*`` pins by edge c is in the distributor's input register after edge c.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Register loaded by edge
     - Function
   * - D1
     - distributor, south edge
     - c
     - input register, the first flop after the pin, not clock gated
   * - D2
     - distributor, north edge
     - c+1
     - select network and output register
   * - L1
     - lane, south edge
     - c+2
     - input register
   * - W
     - lane, macros
     - c+3
     - write of the beat into the block buffer at address {write half, t}
   * - S (ramp start)
     - lane
     - e+1
     - the block is complete and the active timing word is loaded (e = c+2 of the 64th beat)
   * - R1
     - lane, beside the macros
     - S+m+1
     - read address {read half, r(m)} of natural word m
   * - R2
     - lane, at the macro pins
     - S+m+3
     - read data register of word m (the macro latches the address at S+m+2)
   * - X1
     - lane, rotators
     - S+m+4
     - four products of each bin and its phasor
   * - X2
     - lane, rotators
     - S+m+5
     - sum and difference
   * - X3
     - lane, rotators
     - S+m+6
     - rounding and saturation
   * - O1
     - lane, north edge
     - S+m+7
     - lane output register
   * - S1
     - top, north strip
     - S+m+8
     - output staging register at the ``laneN_*`` pins

If the 64th beat of a block is sampled at the pins by edge c, word 0 of the block is launched at the ``laneN_*`` pins by edge c+11 and word m by edge c+11+m.

A block is read as soon as its 64th beat is written, on 64 consecutive cycles.
The next frame needs at least 64 cycles to complete, so the reader is always idle when a block completes, and the read half and the write half are always different.
No buffer address is read and written in the same cycle.

The ramp generator computes the phasors of word m ahead of the read, so that phasor and data meet at X1 in the same cycle.

Distributor
-----------

The distributor (``trb_distributor``, with its select network ``trb_select_net``) has 32 outputs of 20 bits.
Output o feeds lane o/8, slot o mod 8.
Its select code c (5 bits) chooses input position (o - R/2 + c) mod 32 for c < R.
A code of R or more gives a zero bin.
R is the parameter ``SELECT_REACH``, an even value from 24 to 32, and code R/2 is the identity.
An odd value stops elaboration.
The value is set from the first synthesis to bring the distributor nearest 22,000 cells, and is read back in the ``ID`` register.
It is 28, which gives 21,733 cells at synthesis (24 gives 21,134, 26 gives 22,977, 30 gives 25,703 and 32 gives 25,838 with the same network).

The network is organized by bit plane.
Plane b (b = 0 to 19) selects bit b of each output from bit b of the 32 input positions, and every plane is driven by the same 32 select codes.
The twenty planes stand side by side from west to east, each above its own 32 FFT pins.
Each plane decodes the registered codes itself, so that only the 160 code bits run along the strip.
A one-hot decode shared by all planes would carry 1,024 select lines across the whole strip, more than the 640 bits that the bit-plane order keeps local, and it did not route.

D1 is not clock gated, because ``fft_valid`` arrives too late at the pin to gate it.
D2 is gated by the registered valid of D1.
The valid and start flags are passed to each lane unchanged, one copy for each lane.

Grid map and window commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes select codes and band-edge windows into staging registers, then writes ``CTRL.COMMIT``.
The commit copies all staging registers into the committed registers in one core cycle.
A frame is always steered with one map, and its block is correlated with the window that was committed with that map.

The distributor and every lane track frames with the same rule.
A tracker is idle after reset and after the 64th beat of a frame, and open from a start beat until the 64th beat.
In every cycle after which the tracker is idle, the distributor loads its active codes from its ``sel`` port register, and each lane loads its write-side window from its ``cfg_window`` port register.
A frame that starts while the tracker is idle therefore uses the state committed two cycles before its start beat reaches D1.
A frame that cuts an open frame short keeps the map and window of the frame that it cut.
The top delays ``cfg_window`` by two more registers than ``sel``, so that each lane, which sees the beat two cycles after D1, takes the same commit for the same frame.
When a block completes, the lane copies its write-side window into the read-side window, which the band-edge correlator uses for that block.

Seen from software, a commit whose APB write has completed applies to every frame that starts afterwards while no frame is open.
A frame that starts during the commit's APB transfer takes the old or the new state, never a mixture.

Block buffer
------------

Each lane has three ``fakeregfile_128x64`` macros, two-port with one write port with a bit mask and one read port, 128 words of 64 bits, behind the wrapper ``trb_sram_2p``.
They are used side by side as 128 words of 192 bits, which hold two blocks (two halves) of 64 words of 160 bits.
Each macro holds whole bins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bins
     - Bits used
   * - 0
     - 0, 1, 2
     - 60 of 64
   * - 1
     - 3, 4, 5
     - 60 of 64
   * - 2
     - 6, 7
     - 40 of 64

Bin j of a macro is in bits 20j+19 to 20j.
The unused bits are masked on every write, and their read value is never used.
The address is {half, word}, half in bit 6.
The macro writes on ``wclk`` when ``wen_in`` is high, only the bits whose ``wmask_in`` is high, and reads on ``rclk`` when ``ren_in`` is high, giving the data 218 ps after the edge in its typical view.
Both macro clocks are driven by the lane clock.
The macro has only a typical Liberty view, so timing through it is an estimate and carries a 10% derate.
For power and IR drop each macro is taken as 2 mW.

Write side
~~~~~~~~~~

The write side counts the beats of the open frame.
A start beat is written to word 0 of the write half.
The following valid beats are written to words 1 to 63.
When the 64th beat is written, the block is complete, the read side is started on that half, and the write half toggles.

Frame errors
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Flag
   * - a start beat while a frame is open
     - the open frame is discarded, the new frame is written into the same half from word 0
     - ``flag_cut``
   * - a valid beat without start after a complete frame and before the next start
     - dropped
     - ``flag_long``
   * - a valid beat without start before the first start after reset
     - dropped
     - ``flag_early``

Each flag is a one-cycle strobe of the lane, one for each offending beat.
The top keeps each as a sticky bit in ``FRAME_ERR``, set within 8 cycles of the offending beat at the pins, at the same edge in every lane and in the order of the beats.

Read side
~~~~~~~~~

The read sequencer reads natural word m = 0 to 63 at address {read half, r(m)} on consecutive cycles, starting at S+1 (R1).
The read data register (R2) sits at the macro pins.
``out_valid`` is high for the 64 words, and ``out_start`` with word 0.

Ramp generator
--------------

Timing word
~~~~~~~~~~~

The timing word T is 16 bits, two's complement.
It stands for τ = T / 2^16 turns per bin, and wraps modulo one turn per bin.
Changing τ by one turn per bin changes every phase by whole turns, so wrapping is exact.

The lane registers ``timing_word`` at its pin every cycle (the pending register).
At the ramp start S of each block, the active register loads the pending register.
A block is therefore rotated with one timing word, the newest that reached the pending register before its ramp started.

Phase and phasor
~~~~~~~~~~~~~~~~

The phase of natural bin k (0 to 511) is φ(k) = -τ·(k - 256) turns, so the ramp is centred on the subcarrier and a timing change does not move its mean phase.
In integers, with k = 8m + s:

- B(m) = 8·T·(m - 32) mod 2^16, the base phase of word m, one 6-bit by 16-bit multiply,
- P(k) = -(B(m) + s·T) mod 2^16, in units of 2^-16 turn,
- idx(k) = ((P(k) + 32) mod 2^16) >> 6, a 10-bit table index in units of 1/1024 turn.

The quarter-wave table Q has 257 entries, Q[i] = floor(512·sin(2π·i/1024) + 0.5) for i = 0 to 256, so that both ends of a quadrant are exact (Q[0] = 0, Q[256] = 512).
With q = idx >> 8 and f = idx mod 256:

.. list-table::
   :header-rows: 1

   * - q
     - cosine C
     - sine S
   * - 0
     - Q[256 - f]
     - Q[f]
   * - 1
     - -Q[f]
     - Q[256 - f]
   * - 2
     - -Q[256 - f]
     - -Q[f]
   * - 3
     - Q[f]
     - -Q[256 - f]

Phasor components are signed 11-bit values with 512 as unity.
A zero timing word gives (512, 0) for every bin.

Ramp pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - S+m
     - word index m (the active word at S)
   * - S+m+1
     - base phase B(m), and the eight multiples s·T
   * - S+m+2
     - phase adders, table address and quadrant
   * - S+m+3
     - phasor register (C, S) of the eight bins of word m

Rotator
-------

Each of the eight rotators (``trb_rotator``) multiplies a bin x = (xI, xQ) by its phasor (C, S):

- yI = sat10((xI·C - xQ·S + 256) >> 9),
- yQ = sat10((xI·S + xQ·C + 256) >> 9),

where >> is an arithmetic shift and sat10 limits to -512 to 511.
X1 registers the four products, X2 the sum and the difference, X3 the rounded and saturated result.
With (C, S) = (512, 0) every bin passes unchanged.
Saturation is reached when the rotated value leaves the 10-bit range, for example a bin of (-512, 0) turned by a half turn, or a full-scale corner bin turned by 45 degrees.

Band-edge correlator
--------------------

The correlator (``trb_band_edge``) works on the rotated words as they leave X3, with the read-side window of the block.
The window has a start word a and a gap g in words.
The correlator stores the four lower-edge words a to a+3 (32 bins) and multiplies each stored bin k with bin k + 8g of words a+g to a+g+3:

e_sum = Σ Im{Y[k]·conj(Y[k+8g])} = Σ (Y_Q[k]·Y_I[k+8g] - Y_I[k]·Y_Q[k+8g]),

over the 32 pairs, accumulated exactly in 26 bits.
A window is valid when g ≥ 1 and a + g + 3 ≤ 59, so the last upper word is word 59 at the latest.
The register file refuses an invalid window.

The error of the block is e = sat16(e_sum >> 8), a signed 16-bit value.
It leaves on ``ted_value`` with a one-cycle ``ted_valid`` at edge S+70, one cycle after the block's last word is in X3 (S+69).

The correlator takes the block's window from the read-side window register when word 0 of the block is in X3 (S+6), and keeps it for the whole block.
The next block's completion can copy a new window into the read-side register at S+64, while words 58 and 59 of the current block are still in the rotators.

The band-edge detector is periodic in the residual: with a gap of g words, residuals that differ by 1/(8g) turn per bin (65536/(8g) LSB of T, 146 LSB at g = 56) give the same error.
The loop captures offsets of about half that period, and an offset beyond it can settle one period away.

Sign.
An input delay gives bin k a phase slope, and the ramp subtracts τ from that slope.
With the band edges correlated (Y[k+8g] a positive multiple of Y[k] when timing is right), a residual τ larger than the true slope gives e > 0.
So a positive error means τ is too large, and the loop subtracts.

Loop filter
-----------

The top has one loop filter (``trb_loop_filter``) for each lane.
It holds an integrator I (24 bits, signed, saturating) and a timing accumulator A (24 bits, two's complement, wrapping).
The timing word is T = A >> 8 (A's bits 23 to 8).
The gains Kp and Ki are 12-bit unsigned values from ``GAIN_n``.

For each ``ted_valid`` of its lane while the loop is enabled, with the captured error e:

- p = (Kp·e) >> 6,
- q = (Ki·e) >> 12,
- I ← sat24(I + q),
- u = sat24(p + I), with the new I,
- A ← (A - u) mod 2^24,

where >> is an arithmetic shift and sat24 limits to -2^23 to 2^23 - 1.
The accumulator wraps modulo one turn per bin, so a constant sampling-clock offset is followed for any length of time.
Only the integrator saturates.

With correlated band-edge bins of amplitude A and a window gap of g words, a residual of one LSB of T gives an error of about π·g·A^2/2^15, and the proportional path moves T by (Kp/64)·e/256, which makes the loop gain per block G = π·Kp·g·A^2/2^29.
The loop is stable only while G is below 1, because an update reaches block n+2 with back-to-back frames (Timing word application).
The default gains and window (Kp 64, g 56) are set for band-edge amplitudes up to about 220 of 512, and stronger band edges need a smaller Kp.

.. list-table::
   :header-rows: 1

   * - Edge after the block's last word in X3
     - Level
     - Register
   * - 0
     - lane
     - last word in X3 (the band-edge sum is complete)
   * - 1
     - lane
     - ``ted_value`` and ``ted_valid``
   * - 2
     - top
     - error capture
   * - 3, 4
     - top
     - gain multiplies, two stages
   * - 5
     - top
     - integrator I and filter output u
   * - 6
     - top
     - timing accumulator A
   * - 7
     - top
     - ``timing_word`` output register
   * - 8
     - lane
     - pending timing word register
   * - 9
     - lane
     - active timing word register (the ramp start S of a block that uses the update)
   * - 10
     - lane
     - base phase
   * - 11
     - lane
     - phase adders and table address
   * - 12
     - lane
     - phasor register of word 0

While the loop is disabled, errors are ignored and I and A hold.
A write of ``TIMING_n`` sets A to the written word times 256 and clears I.
If the write meets an error in the filter pipeline (edges 2 to 6 of the table above), the order is free, so software writes ``TIMING_n`` with the loop disabled.

Lock detector
~~~~~~~~~~~~~

For each captured error while the loop is enabled, a 4-bit count is incremented (saturating at 15) when \|e\| ≤ ``LOCK_THRESH``, and cleared otherwise.
The lane is locked while the count is 8 or more.
Disabling the loop clears the count.

Timing word application
-----------------------

Let S_n be the ramp start of block n.
Its last word is in X3 at S_n + 69, and the updated timing word is in the lane's pending register after edge S_n + 77.
A later block n' uses the update exactly when S_n' ≥ S_n + 78.

With back-to-back frames S_n+1 = S_n + 64, so the error of block n takes effect in block n+2.
When the completion of frame n+1 is delayed by G idle cycles, S_n+1 = S_n + 64 + G, and block n+1 uses the update when G ≥ 14.

Loop latency
~~~~~~~~~~~~

The loop latency is the number of cycles from the block's last rotated word in X3 to the phasor register of word 0 of the first block that uses the updated word, in the case where that block's ramp starts as early as the update allows.
It is 12 cycles, and the bound is 18.

The testbench measures it at the ports.
It runs two frames with the loop enabled, delays the completion of the second by G idle cycles for G = 0, 1, 2 and so on, and finds the smallest G_min at which the second block is rotated with the updated word.
The latency is (64 + G_min) - 69 + 3 = G_min - 2 cycles, from the depths above (last word in X3 at S + 69, phasor of word 0 at S + 3).
The bench prints it as ``FIGURE loop_latency_cycles``.

Throughput
~~~~~~~~~~

Each lane returns 8 bins a cycle in steady state with back-to-back frames, and the four lanes 32 bins a cycle.
The bench counts valid words at the four lane outputs over whole block periods and prints ``FIGURE bins_per_cycle``.

Register file
-------------

The register file (``trb_regs``) is in the core domain.
The register map is in the interface document.
Staging registers (grid map and windows) take effect only on a commit.
Gains, loop enables and the lock threshold take effect at the next error.
Frame error flags are sticky, set by the lanes and cleared by writing 1.
A flag that is set in the same cycle as its clear stays set.
``STATUS.LOST`` follows the same rule, as the next section describes.

Loss-of-lock flag
-----------------

``STATUS.LOCKED`` is a level, and software reads it by polling over APB.
A loss of lock that ends before the next poll is never seen, so a receiver that slips and relocks between two polls looks healthy.
Release 1.3 therefore adds a sticky flag for each lane, ``STATUS.LOST`` (bit 4+n for lane n), and raises ``ID`` bits 15:8 from 0x01 to 0x02 so that software can tell the two register maps apart.

``LOST`` n sets when the lock detector of lane n leaves the locked state because an error exceeded ``LOCK_THRESH`` while the loop was enabled.
The loss is the edge at which the lock count is cleared by an error with \|e\| > ``LOCK_THRESH`` while the count is 8 or more.
The loss is registered once beside the lock detector, and ``LOST`` n sets one edge after it.
In the loop filter's table the lane raises ``ted_valid`` at edge 1, the error is captured at edge 2, edge 3 clears the count and drops ``LOCKED`` n, and edge 4 sets ``LOST`` n.
The loop must be enabled before edges 2 and 3, as for any error that the lock detector counts, and a later disable does not stop the flag.

The flag does not set in these cases:

- the loop is disabled (``LOOP_n.ENABLE`` written 0), which clears the count without an error,
- the core reset, which clears the count and the flag,
- an error above the threshold while the count is below 8, since the lane was not locked.

A write of ``STATUS`` with 1 in bit 4+n clears ``LOST`` n, and a 0 leaves it.
A set and a clear at the same edge leave the flag set, as in ``FRAME_ERR``.
Bits 3:0 ignore writes, and a write of ``STATUS`` completes normally.
The core reset clears every ``LOST`` bit, and ``presetn`` alone leaves them as they are, because the flags live in the core domain.

Release 1.3 made the change in metal alone on release 1.2, from the spare cells that release 1.2 placed at the top (Spare cells).
From release 2.0 on, every layout is built with the flag from the same RTL, which keeps the form that the metal change needed.
That RTL maps onto two spare ``SDFHx1`` and a few spare gates for each lane.
The four ``LOST`` registers and the four loss registers are therefore plain registers on the free-running ``clk`` with a synchronous clear from the core reset, because a spare flop has no reset pin and sits outside every clock gate.
The core reset keeps ``clk`` running for at least 16 cycles (Minimum lengths), so the flags are 0 long before the reset ends.
Each loss register sits in its lane's loop filter strip and takes the lock count's top bit before and after the edge, the loop enable and the core reset, so that the compare that ends the lock is not lengthened.
A full cycle is then left for the wire to the register file at the east edge, which is up to 300 um long.

APB and the clock crossing
--------------------------

``trb_apb_bridge`` is an APB slave on ``pclk``.
At the first edge of the access phase of a transfer it captures address, direction and write data in hold registers and raises a request.
The request crosses into the core domain through a two-flop synchronizer (``trb_sync2``).
The core half performs the access in one core cycle, holds the read data and an error bit, and raises an acknowledge, which crosses back through another two-flop synchronizer.
The bridge then captures the read data and the error bit into ``pclk`` registers, drives ``apb_pready`` high for one cycle with them, and drops the request.
The core drops the acknowledge once it sees the request low.
The bridge accepts no new transfer until it sees the acknowledge low.
Address, write data, read data and the error bit are held stable by their sender until the other side acknowledges, so they cross as qualified data.

An access takes 4 to 6 ``pclk`` cycles in its access phase.
``apb_pslverr`` is high for an unmapped address, for a write of an invalid window, and while the core is in reset.
Writes to read-only registers and read-only bits are ignored and complete normally.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain.
Both assert asynchronously and are released through ``trb_reset_sync`` in their own domain, two flops deep.
Inside, resets are synchronous and pipelined.
The top registers its core reset once, and each partition registers its reset input once more.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset returns the datapath, the register file and the loop filters to their defaults and drops every output valid from the second ``clk`` edge after ``rst_n`` falls.
The block buffer contents are not reset and are never read before they are written.
A frame cut by the reset is discarded.
Input beats sampled by the first 4 clock edges after ``rst_n`` rises are ignored, and beats from the 6th edge on are accepted; the 5th depends on the synchronizer.
A frame whose start beat is ignored in this way is dropped, and its later beats count as beats before the first start.

The core half of the APB handshake (acknowledge, read data hold register and error bit) is reset only while its synchronized request is low.
A request that is pending or arrives while the core is in reset is answered with the acknowledge and the error bit set, and read data zero.
A transfer is cut by ``rst_n`` when ``rst_n`` is low at any time from the first edge of its access phase at which the bridge is out of reset to its completion.
A transfer cut by ``rst_n`` therefore ends either normally, with the data read before the reset, or with ``apb_pslverr`` high, depending on the cycle.
It never ends normally with cleared data.
An APB transfer whose setup phase begins after ``rst_n`` has risen ends normally, because the core leaves reset within 4 core cycles, well inside one ``pclk`` period.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns the bridge's ``pclk`` half to idle and leaves the datapath and the configuration untouched.
``apb_pready`` is low while the bridge is in reset.
A transfer cut by ``presetn`` is abandoned.
A write whose request had reached the core may have taken effect, and a read has no effect.
A transfer in the access phase when the bridge leaves reset is held with wait states and then performed normally.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 16 ``clk`` cycles (14.3 ns at 1.125 GHz, 13.4 ns at 1.2 GHz)
     - synchronizer 2, top and partition reset registers 2, deepest synchronous pipeline cleared behind them 7, with margin
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - synchronizer 2, bridge registers 1, with one cycle of margin

The two resets may be asserted together, in any order, each at least its minimum length.
At power-up both resets must be applied.
A reset of one domain alone leaves the other domain's state as it was.

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``.
In ``shift``, ``clk`` and ``pclk`` run at 100 MHz with ``scan_en`` and ``test_mode`` high.
Every flop is a scan flop except the reset synchronizers, which ``test_mode`` bypasses.
The kit has no scan flop with an asynchronous reset, so every other flop uses a synchronous reset.

Chains stay within one level and one clock, are stitched by placement, and never end on a synchronizer's first stage.
Each lane has 4 chains, the distributor 2, and the top 2 on ``clk`` and 1 on ``pclk``, 21 at the top's ports.

Clock gates (``trb_clock_gate``) wrap the kit's ICG cell, with ``scan_en`` on its test enable.
Valid gates the distributor's D2 and the lane's datapath registers, the window gates the band-edge store, ``ted_valid`` gates the loop filter, and the write decode gates the register file.
The local reset is part of every gate's enable, so a gated register resets even when no valid, strobe or write comes.
Status registers that hardware sets are enabled by their set conditions as well as by the write decode.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Drives
   * - ``clk``
     - ``clk``, south edge
     - 1.125 or 1.2 GHz (Clock grades)
     - every datapath flop, the register file, the macros
   * - ``pclk``
     - ``pclk``, east edge
     - 100 MHz
     - the APB half of ``trb_apb_bridge``

The only crossings are the request and acknowledge synchronizers, the qualified address, data and error bits, and the two reset synchronizers.

Clock grades
------------

The block is delivered at two grades of the core clock, 1.125 GHz and 1.2 GHz.
One layout of each level and revision serves both.
It is built at the 1.2 GHz period and signed off at each grade against the specification's limits for that grade.
The FFT input and lane output budgets at the top pins take the same share of the period in both grades, 65% and 45%.
Every other budget keeps its figure in ps, and ``pclk``, the APB ports, the scan ports and the ``shift`` mode at 100 MHz are the same in both.

.. list-table::
   :header-rows: 1

   * - Budget (ps, ``func``)
     - 1.125 GHz
     - 1.2 GHz
   * - ``clk`` period
     - 888.8
     - 833.3
   * - ``clk`` uncertainty, setup and hold
     - 27 and 8
     - 27 and 8
   * - FFT input delay at the top pins (``fft_*``), 65% of the period
     - 580
     - 542
   * - FFT input delay at the distributor (``in_*``), 50 more than at the top pins
     - 630
     - 592
   * - lane output delay at the top pins (``laneN_*``), 45% of the period
     - 400
     - 375
   * - every other partition port
     - as in Partition ports
     - as in Partition ports
   * - ``rst_n`` and ``presetn``, pin to synchronizer, at most
     - 888.8
     - 833.3
   * - APB crossing from ``pclk`` to ``clk``, at most
     - 888.8
     - 833.3
   * - APB crossing from ``clk`` to ``pclk``, at most
     - 888.8
     - 833.3
   * - APB and scan ports at the top
     - as in Top ports
     - as in Top ports

The constraints hold each grade's period and its FFT and lane budgets in one place, and every mode's constraints take the grade from the Tcl or environment variable ``GRADE`` (1125 or 1200).
The layout flow sets 1200, and each sign-off mode names its grade.
The bounds of the resets and the crossings are one core period of the grade (Modes and exceptions).
Hold is checked alike in both grades, because the grade changes only the period and the maximum delays, which no hold check uses.

The timing loop keeps its 12 cycles (Loop latency) in both grades, 10.7 ns at 1.125 GHz and 10.0 ns at 1.2 GHz.
The RTL is release 1.3's, so every cycle in Pipeline and in the loop filter's table stands as given.

Layout for the faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level is laid out from the RTL at 833.3 ps, because a layout repaired against 888.8 ps falls short at the faster grade.
Release 1.3's layouts, timed at 1.2 GHz, missed setup at SS by 31.4 ps in the lane, 12.0 ps in A0's top and 29.2 ps in B0's top, in the multiplies, in the loop filter's recursion and, in B0, on the timing word's read across the die (run record "Release 1.3 at the 1.2 GHz grade").
The loss-of-lock flag, which release 1.3 made in metal, now comes from the RTL in every layout (Loss-of-lock flag).
The outlines, the pins and the macro places are release 1.3's in A0 and B0.
The layout differs from release 1.3's in these points:

- The layout's own constraints give ``scan_en`` of each partition, and ``scan_en`` and ``test_mode`` of the top, a maximum input delay of 0.
  No sign-off mode times their setup at the core period, since ``func`` holds them and ``shift`` runs at 10 ns.
  With the ``func`` budget at 833.3 ps, repair spent 943 buffers on the distributor's enable tree and placed the distributor 1.2 points over its utilization target.
- The lane's width is held at 68.256 um (Sizes), so that the lane fits release 1.3's top at both grades.
- Each plane of the distributor has register bands of eight rows, the input band on its south edge and the output band on its north edge, where six rows were enough at 888.8 ps.
  With six, hold repair after the clock tree at 833.3 ps found no room beside the input registers for a third of the FFT inputs' hold cells, and left 823 endpoints short of hold at FF.
- The top counts each lane at 20 mW for power and drop in both grades, because one lane layout serves both.
  The lane's logic power at each grade, plus 2 mW for each of its three buffer macros, must stay under 20 mW, and the project's lane power check reads it from the lane's sign-off run at each grade.
  Release 1.3's lane drew 11.1 mW of logic at 1.125 GHz.

Floorplan of revision A0
------------------------

The floorplan follows the data flow from the FFT pins on the south edge to the lane outputs on the north edge.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left corner (x, y, um)
     - Size (um)
   * - die
     - (0, 0)
     - 348.624 x 157.41
   * - distributor
     - (7.776, 2.97)
     - 277.776 x 20.52
   * - loop filter strip, each filter under its lane
     - (3.024, 23.49)
     - 302.832 x 11.34
   * - corner east of the distributor, part of lane 3's loop filter
     - (286.632, 0.27)
     - 19.224 x 23.22
   * - lanes 0 to 3, west to east
     - (3.024 + 78.192 N, 34.83)
     - 68.256 x 115.02
   * - output staging strip, each group under its lane's pins
     - (3.024, 149.85)
     - 302.832 x 7.29
   * - control column, east tenth
     - (313.794, 0.27)
     - 34.83 x 156.87

Sizes
~~~~~

Each outline is sized for the area that its placed netlist holds, because placement adds buffers and upsizes cells.
The first placement of each partition held 2.6% (lane) and 2.9% (distributor) more cell area than synthesis gave, scan twins included, and the floorplan applies these factors to the synthesized area.

The lane was sized at 1.125 GHz.
It held 2,953 um2 of cells at synthesis, 224 um2 more after the scan swap, 37 um2 of taps and three macros of 281 um2, and 3,261 um2 of cells once placed.
At the target of 53% this needs 7,814 um2 of core.
The lane is 115.02 um tall (424 rows and the core margins), which sets the lane row and with it the outline's ratio, so its width is 68.256 um on the grid of eight sites.
Its die is 7,851 um2.
At 833.3 ps the lane synthesizes to 2,999 um2, 1.5% more, which at 53% would make it 69.120 um wide.
Both grades keep release 1.3's outlines and top floorplan, so the width is held at 68.256 um and the lane is planned at 53.6%.
The floorplan check allows one point over the target, spares included, so the placed lane may hold at most 4,220 um2 of cells, taps and macros, which leaves 3,312 um2 for logic cells beside the macros, the taps and 27 um2 of spares.
The target is judged on the placed netlist. The clock tree and the hold cells come on top, and the routed lane reads a few points more.
The distributor holds 2,552 um2 of cells at synthesis, 118 um2 more after the scan swap, and 15 um2 of taps, and 2,747 um2 of cells once placed, which at 50% needs 5,524 um2 of core.
It spans the lane row at 277.776 um, so it takes 74 rows and is 20.52 um tall, with a core of 5,550 um2 and a die of 5,700 um2.
Its planes end at x = 270, above the last FFT pin, and the east end holds the select code, reset and scan pins with the logic that the placer puts beside them.

The die height is the sum of the core margins, a 2.7 um south margin, the distributor, the 11.34 um loop filter strip, the lane row and the 7.29 um staging strip, 157.41 um in all.
The lanes stand at a pitch of 78.192 um from x = 3.024 with 9.936 um channels, so lane 3 ends at x = 305.856.
The width follows from revision B0: at 0.9 of the width, B0 must keep 7.6 um east of lane 3 for the control logic, so the width is at least 348.284 um, and 348.624 um on the 0.432 um grid.
B0's east edge then lies at x = 313.74 on the site grid, 7.88 um east of lane 3, and B0's east tenth begins at x = 282.366.
The outline is 2.215:1 and its area 54,877 um2.
Every top area without logic is at most 12 um wide in both revisions: the widest is a 9.936 um channel between lanes, and in B0 the 7.88 um margin east of lane 3.
The corner east of the distributor holds part of lane 3's loop filter, so that it is no plain area.

Pins
~~~~

``fft_*`` and ``clk`` lie on the south edge from x = 8.0 to 270.0 in bit-plane order, each above the distributor pin it feeds.
``laneN_*`` lie on the north edge above lane N, lane 3's between x = 238.6 and 281.0, 1.37 um short of B0's east tenth.
No north or south pin lies east of x = 281, so none is in B0's east tenth, and no pin is on the west edge.
APB, scan, test, reset and ``pclk`` pins lie on the east edge.

Each lane has its macros in a column against its west edge in orientation MY, so that their pins face east.
Its inputs, the timing word, the window, the flags and the scan ports are on its south edge, its outputs on its north edge, and its clock at the centre of its south edge.
The distributor's inputs are on its south edge and its outputs, select codes, clock, reset and scan ports on its north edge, its clock at the centre.

Power and clock structure
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has M1 and M2 rails, M4 to M5 connections to the macros' rails, and M5 straps at a 1.488 um pitch; its supply pins are the pieces of those straps under the top's M6 straps.
The distributor has rails, M5 straps and M6 straps; its supply pins are the pieces of its M6 straps under the top's M7 straps.
One setting gives the top's M6 and M7 straps and the partitions' supply pins under them, so that they cannot drift apart.
The top has rails in its own strips, M6 straps over the lanes joining the lanes' M5 pins, M7 straps over the whole die joining the distributor's M6 pins and the strips, and an M8 and M9 mesh over the whole die.
The static drop of 3% is shared as 2.0% for the top and 1.0% inside each partition.
The M9 straps are 1.6 um wide at a pitch of 10.8 um, running north to south, VSS at x = 5.0 + 10.8k and VDD at x = 8.2 + 10.8k.
The M8 straps are 1.6 um wide at half that pitch, 5.4 um, since M8 carries the bumps' current across the die to the M7 straps; at the M9 pitch the top's drop read 2.0% on VDD.
The chip feeds the block through its bumps onto the M9 straps, at a pitch of 43.2 um in both directions for each supply: VDD at x = 8.2 + 43.2k and VSS at x = 26.6 + 43.2k (k = 0 to 7), in four rows at y = 12.0, 55.2, 98.4 and 141.6 um, 32 feed points for each supply.
The drop is judged from them, with each block buffer macro taken as 2 mW.
Each partition's own drop is judged from its supply pins.

The top's clock tree runs from the ``clk`` pin north through the loop filter strip to each lane's clock pin, to the distributor's clock pin and to the top's own sinks, balanced against the insertion delay that the partitions' views report.
Inside a lane the macros' clock pins hang on their own leaf of the register tree, launched about 25 ps early, because every macro input needs 50 ps of hold.

Revision B0
~~~~~~~~~~~

In revision B0 the east boundary moves to x = 313.74, 0.9 of the width on the site grid, and the height stays.
The partitions, the loop filter and staging strips and every north, south and west pin stay where they are.
The control logic moves into the east end of the loop filter and staging strips and the 7.88 um margin east of lane 3, and the east pins move with the boundary in the same order, on the same layer and at the same heights.
The grid is built again on the new outline, so B0 has 29 M9 straps of each supply, and it keeps the bumps west of its edge: 32 feed points for VDD and 28 for VSS, since the VSS column at x = 329.0 falls outside.

Spare cells
-----------

Every level carries groups of spare cells, so that a fault found after the base layers are made can be mended in metal alone.
The layout flow inserts them after global placement, and the RTL does not name them.
Each level's plan stands in its layout settings under "spare cells", and the project's spare check holds each routed database to it.

Mix of a group
~~~~~~~~~~~~~~

The mix is taken from the cells that each level's synthesized netlist uses most, one or two of each kind, with the two buffers that repair uses most in the routed netlists.

.. list-table::
   :header-rows: 1

   * - Cell
     - Lane and top
     - Distributor
     - Change it serves
   * - ``TIELOx1``
     - 1
     - 1
     - ties every input of the group low, and gives a change a constant 0
   * - ``TIEHIx1``
     - 1
     - 1
     - gives a change a constant 1 (its output is open)
   * - ``INVx1``, ``INVx2`` (lane, top) or ``INVx3`` (distributor)
     - 2, 1
     - 2, 1
     - an inverted polarity, or the complement of a flop's output
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - 1, 1
     - a buffer on a path that a change makes longer, or a load split off a net
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 2, 2
     - a gate in a control cone, such as an added enable or condition
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - 1, 1
     - the same without an inversion
   * - ``AOI21x1``, ``OAI21x1`` (lane, top) or ``OAI21x1``, ``OAI22x1`` (distributor)
     - 1, 1
     - 1, 1
     - a select term or two conditions in one gate
   * - ``XOR2x2``
     - 1
     - 1
     - a polarity that a control bit chooses, or a compare bit
   * - ``FAx1``
     - 1
     - none
     - a sum or carry bit of the arithmetic (rotator products, correlator sums, loop filter)
   * - ``SDFHx1``
     - 2
     - 2
     - a register bit, such as a pipeline stage or a status bit

A group holds 19 cells in the lane and at the top, and 18 in the distributor, which has no adder.
Every spare is LVT, so the spares add no SLVT cell and leak less than SLVT ones would, and a flavour can't be changed later without the base layers anyway.
A change on a path too tight for an LVT spare needs a base-layer change.

Reach, grid and count
~~~~~~~~~~~~~~~~~~~~~

Every register of a level has a group within 30 um of it along the routes (Manhattan distance to the centre of the group).
At SS an LVT ``INVx1`` that drives 30 um of wire to one input adds 30.6 ps on M2 and M3, of which 3.9 ps is the wire's own RC, and 30.3 ps on M4 and M5 (``make spare_reach``).
On the distributor's M5 and M6 it is 28.9 ps, and on the top's M6 and M7 26.6 ps.
A change that takes a signal to a group and back adds two such wires and the spare itself: with a spare ``NAND2x1`` driving the second wire, about 77 ps at SS, or 9% of the period at either grade.
Synthesis and repair use no logic cell weaker than x1 (the ``xp`` sizes are left out, but for the top's hold cells), so an x1 driver is the weakest that a logic net can have.
The figure holds for a route as long as the distance. A detour adds about 1 ps a micron.

Each area is covered by the fewest groups whose grid cells keep every point within the reach of their centres, less 3 um for the spread of a group once its cells are legal.

.. list-table::
   :header-rows: 1

   * - Level
     - Area that the grid covers
     - Grid
     - Groups
     - Spare cells
   * - lane
     - the box of its registers, 65.8 x 113.3 um, over the rotators, the ramp generator and the correlator
     - 2 x 6
     - 12
     - 228
   * - distributor
     - the box of its registers, 275.1 x 20.0 um, along the strip
     - 9 x 1
     - 9
     - 162
   * - top
     - each loop filter strip (68.3 x 11.3 um), the corner east of the distributor (19.2 x 23.2 um), each output staging strip (68.3 x 7.6 um) and the control column (34.8 x 156.9 um)
     - 2 x 1 in each strip, 1 in the corner, 1 x 9 in the column
     - 26
     - 494

The block holds 83 groups and 1,568 spare cells, four lanes included.
The spares take 0.35% of the lane's core, 0.34% of the distributor's and 0.11% of the top's.
The outlines and the top's floorplan are those of release 1.1, and the placed utilization that the floorplan check reads includes the spares.

Connections
~~~~~~~~~~~

Every input of a spare gate is tied low by the group's own ``TIELOx1``, so every output is static, and every output but the low tie's is open.
Each spare flop has its D input on the same low tie.
Its clock, scan enable, scan input and output are wired as those of the other flops, so that a change rewires only D and the output, and the chain stays whole.

- The flops are stitched into the chains of their clock by placement, like every other flop, and their output drives the next scan input.
  A change takes the flop's output (``QN``, which is inverted) as an extra load, and the chain is unchanged.
- The scan enable comes from the net of the nearest scan flop, a branch of the enable's buffer tree.
- The clock is taken off while the tree is built, so that the spares do not steer the builder, and is then joined to the nearest leaf net of the clock's free-running tree, outside every clock gate.
  Only leaf nets of the level's own registers are used, never one that reaches an SRAM or a partition, whose clock pins lead the registers on purpose.
  Every spare flop therefore sees the ungated clock, a little later than the registers around it, because its leaf can be some way off where those registers sit behind clock gates.
- The flops run on ``clk``, but a group's second flop runs on ``pclk`` where registers of ``pclk`` lie within the reach of the group, which at the top is near the APB bridge.

This costs a few things.
Each spare flop is a clock sink: 24 in a lane, 18 in the distributor and 52 at the top.
Each lane chain is 6 flops longer and each distributor chain 9, and the top's chains take the top's spare flops of their clock.
The chain links through spares get hold cells like any other.
The figures of release 1.2, with the clock arrivals of the spare flops against their neighbours, are in its run record.

A spare gate's inputs hold their outputs static without a limit being broken: the kit's libraries give the tie cells no capacitance or fanout limit, the constraints set none, and each low tie drives 30 inputs in a lane or top group (28 in the distributor), about 21 to 29 fF at SS in the lane.

Placement
~~~~~~~~~

Groups are made after global placement under the name prefix ``spare_`` (``spare_NN_CELL_k``, the ties ``spare_NN_tie_low`` and ``spare_NN_tie_high``, the low net ``spare_NN_low``).
A group's cells are laid in three rows about its grid point, at the top inside the placement region of that point, and the detailed placer moves them onto free sites nearby.
They are then locked, so that later legalization leaves them in their groups.
The gates, the ties and the low nets are dont_touch, so repair neither resizes nor buffers them.
The flops are not, because the tree builder, the scan enable's buffer tree and hold repair on the chains all rewire flop pins, and the sign-off command's notes on closing say that the tree builder stops on a flop that may not be touched.
The spare check confirms on every routed database that each flop is still of its planned master.

Revision B0
~~~~~~~~~~~

The nine control column groups (``spare_17`` to ``spare_25``) lie in A0's east tenth.
B0's outline step moves them with the control logic into the room east of lane 3, at their own heights, and legalizes and locks them again.
Their connections are unchanged, since the moved cells keep every net.

Port budgets
------------

Every partition port is driven or captured by a flop beside its pin.
A partition's port budget is therefore the top wire between the two partitions plus the other side's clock-to-output or setup.
Budgets count from the mean clock arrival at the level's own registers, as the constraints set them with ``at_mean_arrival``.
Times are at the slow corner with the 5% derate, in ps.

Components
~~~~~~~~~~

The components were measured in the static timer on a scan flop (``SDFHx1``, LVT), the kit's port buffer (``BUFx4``) and top wires on M6 and M7 with the platform's resistance and capacitance (12.2 ohm/um, 0.165 fF/um).

.. list-table::
   :header-rows: 1

   * - Component
     - Measured
     - Budget
   * - clock to pin: flop and port buffer of the driving level
     - 86 to 99
     - 150
   * - pin to flop: port buffer and setup of the receiving level
     - 54 to 91
     - 150
   * - wire across the lane row, up to 330 um (D2 to L1, ``sel``, ``cfg_window``, ``flag_*``, ``rst_n``)
     - 96 to 103 for 290 um
     - 300
   * - wire into the loop filter strip under a lane, up to 60 um (``ted_*``, ``timing_word``)
     - 17
     - 100
   * - wire to the output staging strip, a few um (O1 to S1)
     - under 5
     - 50

The pin-to-flop figure of 91 ps is for the 210 ps slew at the end of an unbuffered 290 um wire.
The wire across the lane row gets three times its measured delay, because the top can place repeaters only in its strips and channels and the route over the lanes may detour.
Note that the control column holds the register file, so ``sel``, ``cfg_window`` and ``flag_*`` cross the lane row like the bins.

An input delay is the clock to pin plus the wire, and an output delay is the wire plus the pin to flop.
The figures below are for 1.2 GHz, the grade that the layout is built for.
For the longest crossing, D2 to L1, the three budgets add up to 600 ps against 806.3 ps of the cycle after uncertainty.
The remaining 206 ps cover the clock skew between partitions (262 ps at 1.125 GHz).
The distributor's FFT inputs take the grade's input delay at the top pin (Clock grades), plus 50 ps for the pin's driver and the short wire to the top's port buffer, 592 ps in all.
That leaves 214 ps of the cycle after uncertainty for the distributor's port buffer and D1's setup (232 ps at 1.125 GHz), more than the pin-to-flop budget of 150 ps.
The driving cell in the distributor's constraints stands for that port buffer.

Partition ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Other side
     - Lane
     - Distributor
   * - ``in_*``
     - lane: distributor D2; distributor: top FFT pins
     - input 450
     - input 592 at 1.2 GHz, 630 at 1.125 GHz
   * - ``out_*``
     - lane: top S1; distributor: lane L1
     - output 200
     - output 450
   * - ``rst_n``
     - top core reset register
     - input 450
     - input 450
   * - ``sel``
     - top register file
     - 
     - input 450
   * - ``cfg_window``
     - top register file
     - input 450
     - 
   * - ``flag_*``
     - top register file
     - output 450
     - 
   * - ``timing_word``
     - top loop filter
     - input 250
     - 
   * - ``ted_*``
     - top loop filter
     - output 250
     - 
   * - ``scan_en``, ``scan_in`` in ``func``
     - top scan pins
     - input 500
     - input 500
   * - ``scan_out`` in ``func``
     - top scan pins
     - output 500
     - output 500
   * - ``scan_en``, ``scan_in`` in ``shift``
     - tester, through the top
     - input 3300
     - input 3300
   * - ``scan_out`` in ``shift``
     - tester, through the top
     - output 3300
     - output 3300

The scan budgets are the top's scan budget plus the wire across the lane row.
In ``shift`` the functional ports keep their ``func`` budgets in ps, because the logic outside them is the same.
The partitions' sign-off configurations hold these figures as limits, so a change to the constraints can't loosen them.

Top ports
~~~~~~~~~

The specification's limits of each grade give the budgets of ``fft_*`` and ``laneN_*`` (Clock grades) and of ``apb_*`` (input 4000, output 4500 on ``pclk``) in ``func``.
The scan ports and every port in ``shift`` have these budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - input 200
     - input 3000
   * - ``scan_out``
     - output 200
     - output 3000
   * - ``fft_*``, ``laneN_*``, ``apb_*``
     - the limits
     - as in ``func``

In ``shift`` a tester at 100 MHz drives the scan inputs 2.5 ns after the clock edge and strobes the outputs 2.5 ns before the next one, each with 0.5 ns of skew.
In ``func`` the scan ports are quiet, but the kit's scan flop checks its scan input whatever its enable holds, so these paths are timed at the core period.
The chip's test logic drives them from a flop beside the block's pin, so their budget is a clock to pin and a short wire (200 ps).
Bits 0 to 19 of ``scan_in`` and ``scan_out`` are timed on ``clk`` and bit 20 on ``pclk``.
``scan_en`` and ``test_mode`` reach both clock domains and have a delay on each clock.

Minimum delays are 0 at every port.
The earliest change is taken at the mean clock arrival, so each level repairs hold at its own port flops and leaves the other side's clock-to-output as margin for the top's clock skew.

Modes and exceptions
~~~~~~~~~~~~~~~~~~~~

The sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis, at 0 in ``func`` and at 1 in ``shift``.
The layout flow's constraints leave ``scan_en``, and at the top ``test_mode``, free, so that the shift paths are timed and get hold repair.
They give both a maximum input delay of 0 and a minimum of 0, because no sign-off mode times their setup at the core period (Layout for the faster grade).
``rst_n`` and ``presetn`` are asynchronous at the top pins.
Each is bounded to one core period of the grade (888.8 or 833.3 ps) by a maximum delay that ignores clock latency, and its hold check is dropped.
The APB crossing is bounded the same way in both directions.
A held transfer is used at the earliest two cycles of the receiving clock after its request or acknowledge reaches the first synchronizer stage, so one core period leaves at least one cycle of margin.
The partitions have no exception but the case analysis.

To write a partition's timing views, set the Tcl variable ``omit_driving_cell`` to 1 before you read its constraints.
The view would otherwise count the clock port's driving cell into every arc, and the top would count it again.
