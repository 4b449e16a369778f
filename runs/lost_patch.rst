Loss-of-lock flag in metal
=========================

Release 1.3 adds ``STATUS.LOST`` and raises ``ID`` bits 15:8 to 0x02 (the specification's section on the loss-of-lock flag) in the top's metal layers alone, on release 1.2's routed tops of both revisions.
This record gives the method and the trials that shaped it; the release run's figures are in the release 1.3 record.

Base
----

``make base`` exports commit 6213a0b, release 1.2, into ``build/base_1_2`` with ``git archive`` and builds its lane, distributor, top and B0 with its own make, in a clean environment.
A checkout without that commit stops with a message that asks for the repository's history.
``make base_check`` then holds the rebuilt netlists and DEFs of all four layouts, and the partitions' timing views and abstracts, to the digests of release 1.2's run of record (``eco/base_1_2.sha256``), byte for byte.
The patch stage holds each base database to its checked DEF as well: it writes the DEF again from the database it reads and compares the two.
The lane and the distributor are not reopened, and ``build/lane`` and ``build/distributor`` are links to release 1.2's builds.

Patch
-----

The new RTL was synthesized (``make LEVEL=top synth``) and compared with release 1.2's synthesized top.
The new netlist has eight registers more, ``u_regs.lost[3:0]`` and each loop filter's ``lock_lost``, and the cones that differ are those of the bridge's read hold bits 4 to 9 and of the new registers.
``eco/lost_flag.patch`` maps them onto spares of the routed top by hand, reading each signal that it needs from a net that release 1.2 already has:

- The set term of each lane is taken beside its lock detector, from the lock count's bit 3 before (``QN``) and after (``D``) the edge, the loop enable and the core reset, and registered in a spare flop of the lane's loop filter strip.
  A first plan fed the set term straight into ``LOST`` at the east edge, but the lock count's compare leaves only 88 to 167 ps of slack at SS, and the wire to the register file is up to 300 um long.
  The registered term moves ``LOST`` one edge later than ``LOCKED`` and leaves a full cycle for the wire.
- ``LOST`` n is a spare flop of the control column with its clear (``STATUS`` write strobe and address 2 with write data bit 4+n) and the core reset in front of its D input.
- Read data bits 4 to 7 take ``LOST`` at an access of address 2, and bits 8 and 9 change the ``ID`` value, by gates between each read hold register's old D logic and its D pin.
  The decodes come from nets that the bridge and the register file already have (``access``, the write strobe, and the address decodes of 0 and 2).

The patch lists 62 spares: 8 flops, 54 gates and buffers, and seven moved pins: the six D pins of the read hold registers and one scan input (below).
Every spare flop used runs on ``clk``, keeps its clock leaf, scan enable, scan input and its output on the chain; only its D input and the loads of its output change.
``register`` lines name the RTL register that each flop stands for.

Hold on scan input 19
---------------------

The first release run of 1.3 (commit 75b53d2) missed hold by 2.0 ps in A0's flat timing, from ``scan_in[19]`` through its port buffer and ``hold8897`` into the scan input of lane 3's ``kp_product[0][16]``, which is the first register of chain 19.
That data path is release 1.2's, where it had +4.3 ps.
The port budgets count from the register whose clock arrival lies nearest the mean, taken over the three corners at once in the hand-off constraints, and the patch's new wires shifted the arrivals enough that the choice fell on ``lane_logic[1].u_loop_filter.filter_output[12]``, whose clock is 6.2 ps earlier at FF than that of release 1.2's choice.
Sign-off's own timing, which takes the reference in each corner alone, had +4.1 ps on the path.

The patch now puts ``spare_08_BUFx2_0``, free until then and 14 um from the register, between ``hold8897`` and that scan input, in both revisions.
It adds one new net and reroutes the hold buffer's old net.
In the development build, before the release run, flat timing passed on both revisions: least hold +3.4 ps in A0 (an FFT input into the distributor) and +1.1 ps in B0 (an APB input), neither on this path, and setup +23.7 ps; the patch's table gives the path +457.6 ps of setup slack at SS.
The release run at 04185e1 gave the same figures (release 1.3's record).

The reference register is chosen anew from each layout's clock arrivals, and this patch, which changed no cell or wire of the clock tree, moved it to a register 6.2 ps earlier at FF; a later metal-only change should expect the port budgets' arrivals to move as well, and run flat timing before its release run.

Route
-----

A first trial routed the patch's nets on the patched database itself, with ``global_route -start_incremental`` and ``detailed_route``.
It routed clean, but the router moved 93 neighbouring nets to make way, on M5, M6 and M7 among others, and the incremental global route took parts of the wires of the nets that only gained a pin.

The patch is therefore routed in a scratch layout (``eco/hold_wires.py``).
Every other net is written as special wiring with its exact shapes, so the router can't move it.
A net that only gains pins keeps its own wiring; its new pins are routed to its nearest wire segment on M2 or M3, which stands in as a pin, and the rest of its wiring is held.
Held wires of a net with a non-default rule are grown by the spacing that the rule adds, so that the new wires keep the clock tree's spacing.
Routing is confined to M2 to M4.
``eco/merge_routes.py`` takes the new wiring back, less the pieces that run along an anchor, which the net already has, and ``eco/merge_patch.tcl`` writes it into the patched database, checks it with the router's own check and the wiring check, counts slew, load and fanout violations, and writes the final files.
The scratch layout's own marker count (567 in a trial) counts the held copies against each other and is not judged.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets that changed beside the patch's
     - Layers of the new wiring
     - Markers and faults of the merged layout
   * - routed on the database
     - 93
     - M1 to M7
     - 0
   * - scratch, branches free
     - 0
     - M1 to M7
     - 55 overlaps (the branch covered the anchor)
   * - scratch, anchors on M2 and M3, layers M2 to M4
     - 0
     - M1 to M4
     - 0

Checks
------

``make masks_a0`` and ``make masks_b0`` compare every layer of each revision's GDS with release 1.2's (``checks/masks.py``) and fail on a change outside M1, V1, M2, V2, M3, V3 and M4.
``tests/cases/masks_shape_moved.py`` moves one M7 shape of a layout and must see the check fail.
The spare check, given the patch, holds the used spares to it and every other spare to release 1.2's rules; on release 1.2's unpatched top it fails with 154 faults of the patch.

The project's own proof of a patched top against the new RTL reads a copy of the netlist in which the eight flops carry the RTL's register names from the patch's ``register`` lines, and pairs them by those names; every other register is paired as in release 1.2.
Without the names the checker related none of the registers and ended undecided.
Release 1.2's routed netlist against the new RTL, with the same inputs, ends NOT-EQUIVALENT, and with registers paired by name it fails on exactly the 14 points that the change touches:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all registers,
   and a trace differs whatever the designs power up in, by the prover's word
   failing: u_apb_bridge.read_hold[4..9] (data), u_regs.lost[0..3] (data),
            lane_logic[0..3].u_loop_filter.lock_lost (data)

The sign-off command's ``equiv`` compares each patched top with the new RTL's synthesized netlist, and its ``rtl`` check with the RTL; both passed on the trial tops.

Review
------

A review of the change, its patch and the base rebuild after the first trial routes found seven faults (R6-1 to R6-7 in the design review), among them slews of 425 ps on B0's long ``LOST`` nets, the clock tree's spacing lost in the scratch layout, and the undecided proof.
Each was mended before the release run.
