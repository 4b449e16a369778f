Release 2.1 sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 1023884 with an empty build folder, from 23:24 UTC on 2026-12-25 to 01:51 UTC on 2026-12-26 (147 minutes).
It built every level from the RTL at the 1.2 GHz grade, the lane and the distributor side by side, then the top and revision B0 by the outline-shrink ECO, proved every routed netlist, wrote the hand-off views of both revisions, ran the sign-off command on the eight configurations, ran the project's own checks on both revisions at both grades, and wrote the tables of spares.
It ended ``signoff: PASS, every configuration signed off and every own check passed``.

``make release`` ran ``signoff run --release`` on all eight configurations beside it, in the same clone and build, each into a folder of its own under ``build/signoff_release``.
The partitions' four started at 00:28 (2 cores each), once the make run's partition runs had ended, and ended at 01:43 with ``release: PASS on every configuration``.
The tops' four started at 01:51, once the make run had ended (A0's two with 6 cores each, B0's with 3), and ended at 02:24 (A0) and 02:50 UTC (B0) with the same line.
The build folder then held 29 GB.
The continuous-integration run of the same commit (``.ci/run`` in a fresh clone with an empty HOME) passed beside the layout and the partitions' runs in 18 minutes.

Release 2.1 was first run at commit d477000 (2026-12-25, 20:04 to 22:51 UTC), with the same verdicts and figures as below.
Its hand-off views did not say which release and grades they belong to, so commit 1023884 adds a manifest to each revision's hand-off folder, and the release was run again from a clean checkout.
The manifest, ``trb_top_release.txt``, gives the release, the commit, the grade of each constraint file and the SHA-256 digest of each view, as A0's begins:

.. code-block:: text

   trb_top revision A0, release 2.1, commit 1023884

   Release 2.1 signs off the 1.125 GHz and 1.2 GHz grades of the core clock on release 2.0's layouts.
   Every view but the constraints serves both grades. Constraints of each mode and grade:
     trb_top_func.sdc: func mode at 1.125 GHz
     trb_top_func_1200.sdc: func mode at 1.2 GHz
     trb_top_shift.sdc: shift mode at 1.125 GHz
     trb_top_shift_1200.sdc: shift mode at 1.2 GHz

   SHA-256 of each view:
   c74bdfa48aae2a8f34715696f6b21e46b0409de83a73399667349ce80da1a002  trb_top.gds
   0bf199e378702a5b2ee37311ac2d7b2b436c81384c0723a1d3ec9fcf74b33313  trb_top.lef
   ...

Apart from it, the two runs' routed databases, netlists, parasitics, views, tables of spares, verdicts, figures and own checks' lines are the same, and their GDS files differ only in the header dates.
One note of the sign-off command moved between the two runs on the same netlist: its ``rtl`` check of B0 left 273 of 9,540 compare points to 20,000 random cycles, where the run at d477000 left 208 (both grades alike).
The project's own proofs of B0's routed netlist, against the RTL and against A0's, are complete in both runs (tools/logs/equivalence_2_1.txt).

Against release 2.0 the testbench changed and the hand-off gained its manifest.
The bench's ``timing`` run aims six of its gapped frames at both sides of the timing word rule (tb/README.rst).
The routed database, DEF, netlist and parasitics of every level and of B0 equal release 2.0's run (492b7e5) byte for byte, and so do the hand-off timing models, abstracts, netlists, parasitics, constraints and pin tables of both revisions.
The GDS files differ from release 2.0's only in the dates in the library and cell headers: with those dates taken out, every record of every level's GDS and of both hand-off GDS files is the same.
Every figure that the sign-off command wrote equals release 2.0's but the simulation times and the coverage and mutant figures of the 1.2 GHz grade, which release 2.0 did not reach, so the record check found nothing to change in runs/signoff.csv.
The layout pictures in runs/ were drawn from release 2.0's DEFs, which this run's equal, so none was drawn again.
The own checks printed the same lines as in release 2.0's run, and the tables of spares that the run wrote equal those in ``handoff/spares/`` byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - ``--release``
     - Setup at SS, hold at FF (ps)
     - Coverage, lines and branches
     - Mutants, all and control
   * - lane
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
     - +80.9, +6.1
     - 99.8%, 99.7%
     - 100%, 85%
   * - distributor
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
     - +73.3, +3.9
     - 100%, 100%
     - 100%, 95%
   * - top (A0)
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - +50.2, +2.9
     - 99.8%, 99.5%
     - 93.3%, 85%
   * - top_b0 (B0)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - +54.5, +1.6
     - 99.8%, 99.5%
     - 93.3%, 85%
   * - lane_1200
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
     - +25.4, +6.1
     - 99.8%, 99.7%
     - 100%, 85%
   * - distributor_1200
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
     - +55.8, +3.9
     - 100%, 100%
     - 100%, 95%
   * - top_1200
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - +21.0, +2.9
     - 99.8%, 99.5%
     - 93.3%, 85%
   * - top_b0_1200
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
     - +20.4, +1.6
     - 99.8%, 99.5%
     - 93.3%, 85%

Setup and hold are the worst of each run, func and shift.
The coverage and mutant bars are 90% of lines and branches, and 26 of 30 mutants with 14 of 20 in control logic.
Each grade's runs caught the same mutants, and the same as release 2.0's run at 1.125 GHz; the survivors are listed in tb/README.rst.
Power and drop are release 2.0's: the tops 94.10 mW and 1.03% at 1.125 GHz and 94.92 mW and 1.06% (B0 1.07%) at 1.2 GHz, with each lane counted at 20 mW.

The timing run
--------------

The sign-off command runs the bench with each run's own seed, 77281 for ``timing``.
In every configuration of a grade the run printed the same counts:

.. code-block:: text

   1.125 GHz   4626.036 ns timing: 6 blocks started 76 or 77 cycles after the previous, 6 started 78 to 80 after
   1.2 GHz     4426.455 ns timing: 3 blocks started 76 or 77 cycles after the previous, 9 started 78 to 80 after

Release 2.0's bench printed 0 and 6 at 1.2 GHz, and failed its reach check there.
The gate simulation of the synthesized and routed netlists, the coverage and the mutants, which stopped on that run in release 2.0, all passed at 1.2 GHz.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - flat timing, 1.125 GHz
     - setup +64.6 ps at SS, hold +3.0 ps at FF
     - setup +57.2 ps, hold +1.6 ps
   * - flat timing, 1.2 GHz
     - setup +21.0 ps, hold +3.0 ps
     - setup +20.3 ps, hold +1.6 ps
   * - scan shift through every chain, four-state reset check (netlist)
     - pass
     - pass
   * - SLVT share
     - lane 20.6%, distributor 0.1%, top 13.5%
     - top 13.5%
   * - floorplan (placed utilization, pins, macros, layers, chains, plain squares)
     - pass; lane 53.8%, distributor 50.1%; largest plain square 10.75 um
     - pass; 9.75 um
   * - spare cells, and the check's three bad inputs
     - pass, the bad inputs fail
     - pass
   * - lane power against the top's count of 20 mW
     - 17.23 mW at 1.125 GHz, 17.61 mW at 1.2 GHz
     - as A0

Proofs
------

Every routed netlist is EQUIVALENT to the RTL (lane, distributor, A0 and B0), and B0's to A0's, with the same store counts as release 2.0's (tools/logs/equivalence_2_1.txt).
B0's frozen check against A0 passed at both grades.

Worst paths
-----------

runs/signoff/NAME.txt holds, for each of the eight configurations, the verdict lines, the worst setup path at SS and hold path at FF of each mode, checked against the run's figures by runs/excerpts.py, and the verdict of the release run.
The paths are release 2.0's.
At 1.2 GHz the worst setup path of the lane is a rotator multiply from the read data (+25.4 ps), of the distributor an FFT input (``in_data[559]``, +55.8 ps), of A0 the loop filter's proportional product (+21.0 ps) and of B0 the core-to-APB read into ``apb_prdata[13]`` under its bound of one core period (+20.4 ps).
The worst hold at each top is on ``pclk`` into ``apb_prdata`` (+2.9 ps in A0, +1.6 ps in B0), beyond the APB clock's 300 ps of hold uncertainty.

Not checked
-----------

- Sign-off's DRC samples windows of each die, and the rest are unchecked by the deck.
- Timing and power through the buffer macros rest on their typical-only model with a 10% derate and are estimates.
- The ``commit`` run does not check that both of its outcomes occur (tb/README.rst).
