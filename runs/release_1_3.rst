Release 1.3 sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 75b53d2 with an empty build folder, on 2026-12-25.
It rebuilt release 1.2 from its own sources (``make base``), synthesized the new RTL's top, made the loss-of-lock patch on both revisions' routed tops (lost_patch.rst), proved every routed netlist, compared the masks of both revisions with release 1.2's, wrote the hand-off views, ran the sign-off command on the five configurations and the project's own checks on both revisions, and wrote the tables of spares.
It took 92 minutes, wrote 21 GB and ended ``signoff: FAIL (own_checks_a0)``: every configuration gave SIGNOFF PASS and every own check passed but A0's flat timing, which misses hold by 2.0 ps (below).
The release is therefore not signed off in full; the miss stands in signoff/pending.

The run recorded its figures (``--record``), because the patch moved the top's, so its record check reads N/A, and the release runs below compared against what it wrote.

Base
----

Release 1.2's lane, distributor, top and B0 were built from commit 6213a0b in the build folder, and every netlist, DEF and partition view equalled release 1.2's run of record byte for byte (``make base_check``):

.. code-block:: text

   lane/final.v: OK
   lane/final.def: OK
   ...
   top_b0/final.def: OK
   distributor/views/trb_distributor.lef: OK
   base: every netlist and DEF equals release 1.2's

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
     - +25.7 ps
   * - hold slack at FF, func
     - +3.7 ps
     - +3.8 ps
     - +1.9 ps
     - +1.9 ps
   * - power of the workload
     - 86.17 mW
     - 86.17 mW
     - 86.15 mW
     - 86.15 mW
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
     - 316,786 um
     - 297,582 um
     - 299,452 um

B0's setup slack fell by 18.1 ps because of the patch: its worst path is now ``lane_logic[0].u_loop_filter.timing_word[6]`` through the read data to ``u_apb_bridge.read_hold[6]``, which passes the spare ``OAI21`` of group 23, 40 um from the bridge's read hold registers in B0's moved control logic.
A0's worst path is unchanged in kind (a loop filter's ``filter_output``).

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
     - 105
   * - top_b0_metal, release 1.2's B0
     - 0
     - 0
     - 0
     - 0
     - 105
   * - top_b0, A0 of release 1.3
     - 28
     - 0
     - 0
     - 4,471
     - 5,217

The top and top_b0_metal checks keep ports, base layers, clock tree, pins, outline and every layer from V4 up, and passed 17 of 17 items each.
The 105 rerouted nets are the patch's 53 new nets, 18 nets that lost a pin (the twelve used groups' low ties and the six read hold registers' old D nets) and 34 nets that gained a branch.
top_b0 keeps its logic and pins against A0 as in release 1.2; its figures are those of the outline shrink, both sides patched.

Masks
-----

.. code-block:: text

   masks: PASS, 7 of 48 masks changed, every one allowed: M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)
   masks: PASS, 7 of 48 masks changed, every one allowed: M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)
   masks case: unmodified pair: exit 0 after 21.8 s, masks: PASS, every one of 48 masks is the same
   masks case: moved shape: exit 1 after 22.4 s, masks: FAIL, changed outside the allow list: M7 (70/0)

The first line is A0 and the second B0; the tables are in runs/lost_patch/A0_masks.txt and B0_masks.txt.

Patch
-----

The patch's spares with their places and reach, and its paths with their slack at SS and hold at FF, are in runs/lost_patch/A0_spares.tsv, A0_paths.tsv, B0_spares.tsv and B0_paths.tsv, written by ``eco/patch_report.tcl`` in this run.
The least setup slack of a new path is +52.4 ps in A0 and +54.0 ps in B0, on lane 2's loss register, whose input comes through the lock detector's compare; the least hold slack is +32.8 ps (A0) and +40.2 ps (B0).
The merged layouts had no router marker, no wiring fault and no slew, load or fanout violation.

Proofs
------

.. code-block:: text

   routed_equivalence_lane, distributor: EQUIVALENT (exit 0), mode replace, registers free
   routed_equivalence_top, b0: EQUIVALENT (exit 0), mode replace, registers free,
     the eight patch flops under the RTL's names from the patch's register lines
   b0_equivalence: EQUIVALENT (exit 0), mode strict, register by register

Sign-off's ``equiv`` (each patched top against the new RTL's synthesized netlist) and ``rtl`` passed on top, top_b0 and top_b0_metal.
tools/logs/equivalence_1_3.txt keeps the verdicts.

Own checks
----------

Every own check passed on both revisions but A0's flat timing:

- The scan shift check flushed every chain of both revisions with no wrong bit, the eight used spare flops among them.
- The four-state reset check passed on the RTL and on both routed netlists, reading ``STATUS`` 0x00 after reset.
- The spare check passed on every level; at the top of both revisions 61 spares are used by the patch and 433 stay spare, and its three bad inputs failed it.
- Flat timing of B0 passed (setup +23.7 ps, hold +1.3 ps).

Flat timing of A0 met setup (+23.7 ps) and missed hold at FF by 2.0 ps:

.. code-block:: text

   Startpoint: scan_in[19] (input port clocked by clk)
   Endpoint: lane_logic[3].u_loop_filter.kp_product[0][16]$_DFF_P_
                         164.2  164.2   clock network delay (propagated)
                           0.0  164.2 v input external delay
        1    5.1   12.5   19.4  186.2 v portbuf_scan_in_19_5486/Y (BUFx4_ASAP7_75t_L)
        1    0.6    8.9   22.7  208.9 v hold8897/Y (HB2xp67_ASAP7_75t_L)
                               211.0   data required time
                                -2.0   slack (VIOLATED)

The data path is the same as in release 1.2, where the path had +4.3 ps.
The port budgets count from the register nearest the mean clock arrival, and the hand-off constraints of release 1.3 name ``lane_logic[1].u_loop_filter.filter_output[12]`` in place of release 1.2's ``lane_logic[2].u_loop_filter.proportional[7]``; its clock reaches it 6.2 ps earlier at FF, so every port's early input arrival moves 6.2 ps earlier.
The top's own sign-off, with its own constraints, holds the path.
The fix still to make is a spare delay in metal on the path, or a reference that does not move with the mean.

Release runs
------------

``signoff run --release`` ran on each configuration of the same build, each with its own ``--out`` and ``-j 4``, as soon as ``make signoff`` had run that configuration, while it went on with the next.
All five passed, each with the lock check and the record check against the figures that ``make signoff`` had recorded:

.. code-block:: text

   SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS distributor: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS top_b0_metal: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of each configuration's run, with the worst setup and hold paths of each mode and the release run's verdict, are in runs/signoff/.

After the run
-------------

Commit 002cbc3, after this run, added a check at exactly the lock threshold and sweeps of a loop disable and a ``LOCK_THRESH`` raise across the edge that clears the lock count to the ``lost`` run (lost_tests.rst), which catch two faults made by hand that the run's version missed.
It changes no RTL, layout or figure; the sign-off bench and coverage passed with it on the development build, and the mutants were not run again.
The design's own bench (``design.json``) does not list the ``lost`` run, so at a release only the extra bench runs it: the design's bench alone catches 90% of the top's mutants (bar 85%).
