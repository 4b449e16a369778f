Release 1.3 sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 04185e1 with an empty build folder, on 2026-12-25, from 09:56 to 11:56 UTC.
It rebuilt release 1.2 from its own sources (``make base``), synthesized the new RTL's top, made the loss-of-lock patch on both revisions' routed tops (lost_patch.rst), proved every routed netlist, compared the masks of both revisions with release 1.2's, wrote the hand-off views, ran the sign-off command on the five configurations and the project's own checks on both revisions, and wrote the tables of spares.
It wrote 22 GB and ended ``signoff: PASS, every configuration signed off and every own check passed``.
It took 119 minutes, against 92 for the first run at 75b53d2 (below), because the release runs of each configuration ran beside it on the same 15 cores.

The commits after 04185e1 add records, a script that writes the proofs' excerpt and the picture of the patch (``make patch_picture``), and change nothing that ``make signoff`` runs.

The run recorded its figures (``--record``), because the patch moved the top's, so its record check reads N/A, and the release runs below compared against what it wrote.
Against the first run at 75b53d2, A0's hold slack moved from +3.796 to +3.794 ps, its setup slack from +43.509 to +43.511 ps and its wire by 21 um; B0's setup slack from +25.653 to +26.321 ps, its hold slack from +1.916 to +1.754 ps and its wire by 51 um; power moved by less than 0.001 mW.

Base
----

Release 1.2's lane, distributor, top and B0 were built from commit 6213a0b in the build folder, and every netlist, DEF and partition view equalled release 1.2's run of record byte for byte (``make base_check``).
The patch stage wrote each base database's DEF again and found it equal to the checked one.
The lane's and the distributor's sign-off figures in runs/signoff.csv did not move.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - ``--release``
   * - lane
     - SIGNOFF PASS, 28 passed
     - PASS, 29 passed
   * - distributor
     - SIGNOFF PASS, 27 passed
     - PASS, 28 passed
   * - top (A0 against release 1.2's A0)
     - SIGNOFF PASS, 30 passed
     - PASS, 31 passed
   * - top_b0 (B0 against A0)
     - SIGNOFF PASS, 30 passed
     - PASS, 31 passed
   * - top_b0_metal (B0 against release 1.2's B0)
     - SIGNOFF PASS, 30 passed
     - PASS, 31 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, release 1.2
     - A0, release 1.3
     - B0, release 1.2
     - B0, release 1.3
   * - setup slack at SS, func
     - +43.7 ps
     - +43.5 ps
     - +43.8 ps
     - +26.3 ps
   * - hold slack at FF, func
     - +3.7 ps
     - +3.8 ps
     - +1.9 ps
     - +1.8 ps
   * - flat timing, setup at SS and hold at FF
     - +23.7 ps, +3.4 ps
     - +23.7 ps, +3.4 ps
     - +23.7 ps, +1.3 ps
     - +23.7 ps, +1.1 ps
   * - power of the workload
     - 86.17 mW
     - 86.17 mW
     - 86.15 mW
     - 86.16 mW
   * - static drop
     - 1.10%
     - 1.10%
     - 1.10%
     - 1.10%
   * - synthesized cells (new RTL)
     - 10,665
     - 10,819
     - as A0
     - as A0
   * - routed wire
     - 314,750 um
     - 316,807 um
     - 297,582 um
     - 299,503 um

B0's setup slack fell by 17.5 ps because of the patch: its worst path is ``lane_logic[0].u_loop_filter.timing_word[6]`` through the read data to ``u_apb_bridge.read_hold[6]``, which passes the spare ``OAI21`` of group 23, 40 um from the bridge's read hold registers in B0's moved control logic.
A0's worst path is unchanged in kind (lane 2's ``filter_output[18]``).
The least hold at the top is on ``pclk`` in both revisions: a scan path inside the APB bridge in A0 and ``apb_pwdata[9]`` in B0, as in release 1.2.

Frozen checks
-------------

.. list-table::
   :header-rows: 1

   * - Configuration, start
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - top, release 1.2's A0
     - 0
     - 0
     - 0
     - 0
     - 107
   * - top_b0_metal, release 1.2's B0
     - 0
     - 0
     - 0
     - 0
     - 107
   * - top_b0, A0 of release 1.3
     - 28
     - 0
     - 0
     - 4,471
     - 5,217

The top and top_b0_metal checks keep ports, base layers, clock tree, pins, outline and every layer from V4 up, and passed 17 of 17 items each.
The 107 rerouted nets are the patch's 54 new nets, 19 nets that lost a pin (the twelve used groups' low ties, the six read hold registers' old D nets and the old net of scan input 19's first register) and 34 nets that gained a branch.
top_b0 keeps its logic and pins against A0 as in release 1.2; its figures are those of the outline shrink, both sides patched.

Masks
-----

.. code-block:: text

   masks: PASS, 7 of 48 masks changed, every one allowed: M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)
   masks: PASS, 7 of 48 masks changed, every one allowed: M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)
   masks case: unmodified pair: exit 0 after 22.3 s, masks: PASS, every one of 48 masks is the same
   masks case: moved shape: exit 1 after 20.7 s, masks: FAIL, changed outside the allow list: M7 (70/0)

The first line is A0 and the second B0; the tables are in runs/lost_patch/A0_masks.txt and B0_masks.txt.

Patch
-----

The patch's spares with their places and reach, and its paths with their slack at SS and hold at FF, are in runs/lost_patch/A0_spares.tsv, A0_paths.tsv, B0_spares.tsv and B0_paths.tsv, written by ``eco/patch_report.tcl`` in this run; the tables' hold column counts from the top's own port budgets.
The least setup slack of a new path is +53.1 ps in A0 and +54.1 ps in B0, on lane 2's loss register, whose input comes through the lock detector's compare.
The least hold slack is +26.9 ps (A0) and +27.5 ps (B0) on scan input 19 through its new delay, and +32.8 ps (A0) and +40.8 ps (B0) on the paths of ``LOST``.
The merged layouts had no router marker, no wiring fault and no slew, load or fanout violation.
runs/top_patch.png and runs/top_b0_patch.png draw the macros, the spare cells and the wires of the 107 nets that the patch routed or branched (``make patch_picture``); the wires of a branched net are drawn whole, old parts on M5 to M7 included.

Proofs
------

.. code-block:: text

   routed_equivalence_lane, distributor: EQUIVALENT (exit 0), mode replace, registers free
   routed_equivalence_top, b0: EQUIVALENT (exit 0), mode replace, registers free,
     the eight patch flops under the RTL's names from the patch's register lines
   b0_equivalence: EQUIVALENT (exit 0), mode strict, register by register

Sign-off's ``equiv`` (each patched top against the new RTL's synthesized netlist) and ``rtl`` passed on top, top_b0 and top_b0_metal.
tools/logs/equivalence_1_3.txt keeps the verdicts and store counts, which equal those of the first run.

Own checks
----------

Every own check passed on both revisions:

- The scan shift check flushed every chain of both revisions with no wrong bit, the eight used spare flops and chain 19's delayed input among them.
- The four-state reset check passed on the RTL and on both routed netlists, reading ``STATUS`` 0x00 after reset.
- The spare check passed on every level; at the top of both revisions 62 spares are used by the patch and 432 stay spare, and its three bad inputs failed it.
- Flat timing passed on both revisions: setup +23.7 ps at SS; hold at FF +3.4 ps in A0 (``fft_data[220]`` into a distributor input register) and +1.1 ps in B0 (``apb_pwdata[9]`` into the APB bridge).
- The levels report passed, with 13.5 ps of skew between the levels at FF in A0.

The hand-off constraints name ``lane_logic[1].u_loop_filter.filter_output[12]`` (A0) and ``u_regs.window_delay[37]`` (B0) as the core clock's reference register for the port budgets, as in the first run.

Release runs
------------

``signoff run --release`` ran on each configuration of the same build, each with its own ``--out`` and ``-j 4``, as soon as ``make signoff`` had run that configuration, while it went on with the next.
All five passed, each with the lock check and the record check against the figures that ``make signoff`` had recorded; the last ended at 12:55 UTC:

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS distributor: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS top_b0_metal: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of each configuration's run, with the worst setup and hold paths of each mode and the release run's verdict, are in runs/signoff/.

First run at 75b53d2
--------------------

The first clean run of release 1.3, at commit 75b53d2, gave SIGNOFF PASS on all five configurations and passed ``--release`` on each, but A0's flat timing missed hold at FF by 2.0 ps, so ``make signoff`` ended ``signoff: FAIL (own_checks_a0)``:

.. code-block:: text

   Startpoint: scan_in[19] (input port clocked by clk)
   Endpoint: lane_logic[3].u_loop_filter.kp_product[0][16]$_DFF_P_
                         164.2  164.2   clock network delay (propagated)
                           0.0  164.2 v input external delay
        1    5.1   12.5   19.4  186.2 v portbuf_scan_in_19_5486/Y (BUFx4_ASAP7_75t_L)
        1    0.6    8.9   22.7  208.9 v hold8897/Y (HB2xp67_ASAP7_75t_L)
                               211.0   data required time
                                -2.0   slack (VIOLATED)

The data path is release 1.2's, where the path had +4.3 ps.
The hand-off constraints of that run named ``lane_logic[1].u_loop_filter.filter_output[12]`` as the reference in place of release 1.2's ``lane_logic[2].u_loop_filter.proportional[7]``; its clock reaches it 6.2 ps earlier at FF, so every port's early input arrival moved 6.2 ps earlier.
Commit 38751c9 puts the free spare buffer of group 08 on that path in both revisions (lost_patch.rst), and commit 04185e1 adds the ``lost`` run to the design's own bench, whose mutant score binds at a release.
Beside those two, the run at 04185e1 differs from the first by commit 002cbc3, which added a check at exactly the lock threshold and sweeps of a loop disable and a ``LOCK_THRESH`` raise to the ``lost`` run (lost_tests.rst); this run's mutants ran with them.
With ``lost`` in the design's own bench, that bench alone catches 93.3% of the top's mutants (bar 85%; 90.0% in the first run) and 85% of its control mutants (bar 70%).

Release notes
-------------

This section stood in the README until release 2.1.

Release 1.3 was made from one clean ``make signoff`` at commit 04185e1 in an empty build folder. The lane, the distributor, the top (A0), B0 against A0 (top_b0) and B0 against its own release 1.2 layout (top_b0_metal) all give SIGNOFF PASS, every own check passes on both revisions, and ``signoff run --release`` passes on all five configurations of that build.
It adds a sticky loss-of-lock flag, made in the top's metal layers alone on release 1.2's routed tops:

- ``STATUS`` bits 7:4 are ``LOST``, one for each lane, set when the lane's lock detector loses lock by an error, cleared by writing 1 or by the core reset (W1C); ``ID`` bits 15:8 read 0x02. The interface document gives the register and the cases where requests meet; the specification's section on the loss-of-lock flag gives the cycle in which ``LOST`` sets.
- The change uses 62 of the top's 494 spare cells in both revisions, 8 of them spare flops, and moves the D pins of six read hold registers onto them (``eco/lost_flag.patch``; runs/lost_patch.rst). One of the 62, a buffer, delays the scan input ``scan_in[19]`` for hold, since the patch moved the register from which the port budgets count. No cell is added, removed, moved or resized. runs/top_patch.png and runs/top_b0_patch.png draw the patch's wires.
- Only the masks M1, V1, M2, V2, M3, V3 and M4 differ from release 1.2's, in A0 and in B0; every base layer, V4 and up and M5 and up are unchanged (``make masks_a0``, ``make masks_b0``).
- ``make signoff`` rebuilds release 1.2 from its own sources (``make base``), holds it to release 1.2's netlists, DEFs and views byte for byte, and makes the patch on both revisions' routed tops. The lane and the distributor are release 1.2's.

The pin tables in ``handoff/``, the LEF and the outlines are unchanged; the top's timing models, netlist, parasitics and GDS are new (``doc/integration.rst``).
