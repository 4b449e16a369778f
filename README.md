# Pilaster-TRB

Pilaster-TRB is the timing recovery bank of a coherent optical receiver DSP, built in ASAP7 for a core clock of 1.125 GHz or 1.2 GHz.
It takes the forward FFT output of one polarization, 32 bins a cycle, steers the bins of four digital subcarriers to four lanes, estimates each subcarrier's timing error once a block by Godard band-edge correlation, and removes it by a linear phase ramp ahead of the subcarrier's inverse FFT.
A bin distributor, four subcarrier lanes with three two-port SRAMs each, and a top with the APB register file, four proportional-integral loop filters and the output staging make 119,000 cells at synthesis and 141,000 placed cells after the clock trees and hold repair.
The block comes in two revisions: A0, and B0, which gives the east tenth of A0's outline to the neighbouring block.

![Routed top of revision A0, 348.624 x 157.41 um: four lanes above the distributor strip, the control column on the east](runs/top_routed_small.png)

## Release 2.1

Release 2.1 is the current release, made from one clean `make signoff SIGNOFF_ARGS=--record` at commit 1023884 in an empty build folder (runs/release_2_1.rst).
It signs off both grades of the core clock, 1.125 GHz and 1.2 GHz, on release 2.0's layouts: every level and revision gives SIGNOFF PASS at both grades, `signoff run --release` passes on all eight configurations, and every own check passes on both revisions at both grades.

Against release 2.0 the testbench changed, and the hand-off views gained a manifest.
Its `timing` run now aims six of its gapped frames at both sides of the timing word rule, so that the run reaches both at any core period and seed, where release 2.0's draw reached only one side at 0.8333 ns (tb/README.rst).
The RTL, the constraints and the layout flow are release 2.0's, and the routed DEF of every level and of B0 equals release 2.0's byte for byte, so the masks, the hand-off views and the pin tables are release 2.0's.
Each revision's hand-off folder now also holds `trb_top_release.txt`, which names the release and the commit, gives the grade of each constraint file and lists each view's SHA-256 digest.

## Status

Figures from release 2.1's clean run at commit 1023884 (runs/release_2_1.rst), at both grades. Setup is at SS and hold at FF, and B0's partitions are A0's.

| Target (SS, 0.63 V, 100 C, 5% OCV; hold also at FF) | 1.125 GHz, A0 | 1.125 GHz, B0 | 1.2 GHz, A0 | 1.2 GHz, B0 |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS for lane, distributor and top, and `--release` on each; every own check passes | SIGNOFF PASS for top_b0, and `--release`; every own check passes | SIGNOFF PASS for lane_1200, distributor_1200 and top_1200, and `--release` on each; every own check passes | SIGNOFF PASS for top_b0_1200, and `--release`; every own check passes |
| core clock, setup uncertainty 27 ps | lane +80.9 ps, distributor +73.3 ps, top +50.2 ps | top +54.5 ps | lane +25.4 ps, distributor +55.8 ps, top +21.0 ps | top +20.4 ps |
| hold uncertainty 8 ps, at FF | lane +6.1 ps, distributor +3.9 ps, top +2.9 ps | top +1.6 ps | as at 1.125 GHz | as at 1.125 GHz |
| flat timing across the hierarchy | setup +64.6 ps, hold +3.0 ps | setup +57.2 ps, hold +1.6 ps | setup +21.0 ps, hold +3.0 ps | setup +20.3 ps, hold +1.6 ps |
| APB 100 MHz, uncertainty 0.3 ns, input 4.0 ns, output 4.5 ns | met | met | met | met |
| FFT input delay (580 ps, 542 ps at 1.2 GHz), lane output delay (400 ps, 375 ps) | met | met | met | met |
| scan shift mode at 100 MHz | met, every chain flushed | met, every chain flushed | met | met |
| throughput 32 bins a cycle | 32.0 | same logic | 32.0 | same logic |
| timing loop at most 18 cycles | 12 | same logic | 12 | same logic |
| SLVT at most 28% of cells | lane 20.6%, distributor 0.1%, top 13.5% | top 13.5% | same layouts | same layouts |
| utilization: lane 53%, distributor 50% (placed, spares counted) | lane 53.8%, distributor 50.1% (56.2% and 56.7% routed) | partitions as A0 | same layouts | same layouts |
| plain top channels at most 12 um | largest plain square 10.75 um | 9.75 um | same layouts | same layouts |
| outline about 2.2:1, pins clear of the east tenth | 348.624 x 157.41 um, 2.215:1 | 313.74 x 157.41 um; no north, south or west pin moved | same | same |
| die areas within the limits' windows | lane 7,850.8, distributor 5,700.0, top 54,876.9 um2 | 49,385.8 um2 | met | met |
| layers: lane M5, distributor M6, top M7, M8/M9 power | met | met | met | met |
| static drop at most 3% (top 2.0%, partitions 1.0%), 2 mW per buffer macro, lanes at 20 mW | lane 0.42%, distributor 0.19%, top 1.03% | top 1.03% | lane 0.44%, distributor 0.21%, top 1.06% | top 1.07% |
| power of the workload | lane 35.86 mW (11.23 mW without its macros), distributor 8.50 mW, top 94.10 mW | top 94.08 mW | lane 37.41 mW (11.61 mW), distributor 9.00 mW, top 94.92 mW | top 94.90 mW |
| DRC, LVS, equivalence | pass at every level; every routed netlist proven equal to the RTL | pass; B0's netlist proven equal to A0's and to the RTL | pass | pass |
| coverage, 90% of lines and branches | lane 99.8% / 99.7%, distributor 100% / 100%, top 99.8% / 99.5% | as A0 | as at 1.125 GHz | as A0 |
| mutants, 26 of 30 and 14 of 20 in control logic | lane 100% (control 85%), distributor 100% (95%), top 93.3% (85%) | as A0 | as at 1.125 GHz | as A0 |
| hold cells | lane 1,133, distributor 2,016, top 3,647 (1,232 on the FFT inputs) | top 3,681 | same layouts | same layouts |
| cells | 119,011 at synthesis; lane 24,311, distributor 24,836, top 18,897 placed and routed | top 18,931 | same layouts | same layouts |

Timing and power through the SRAM macros rest on their typical-only model with a 10% derate and are estimates.

## Open items

No item is open: tb/pending is empty and signoff/pending, which would list the layout's open items, does not exist. These weaknesses and unchecked items remain:

- Hold is thin: B0's flat hold is +1.6 ps, and the tops' worst hold, on `pclk` paths into the APB bridge, is under 3 ps, beyond the APB clock's 300 ps of uncertainty.
- The lane's placed utilization is 53.8% against its ceiling of 54%, so a lane change that adds cells needs a wider lane.
- Sign-off's DRC checks a sample of each die's windows, and the rest are unchecked by the deck (runs/drc_review.rst).
- The SRAM model is typical-only, so every figure through the buffer macros is an estimate.
- The `commit` run does not check that both of its outcomes occur, and at 0.8888 ns some seeds give a single frame that takes the old state (tb/README.rst).
- The mutant survivors, none of which changes a port in a case that the specification defines, are listed in tb/README.rst.

## Releases

| Release | Commit of its run | Verdict | Record |
|---|---|---|---|
| 1.0 | 1411195 | lane and distributor SIGNOFF PASS; top and B0 SIGNOFF OPEN on the drop check | runs/release.rst |
| 1.1 | d174376 | SIGNOFF PASS and `--release` on lane, distributor, top and B0 | runs/release_1_1.rst |
| 1.2 | 6213a0b | SIGNOFF PASS and `--release` on lane, distributor, top and B0, with spare cells | runs/release_1_2.rst |
| 1.3 | 04185e1 | SIGNOFF PASS and `--release` on five configurations, with `LOST` made in metal | runs/release_1_3.rst |
| 2.0 | 492b7e5 | 1.125 GHz: SIGNOFF PASS and `--release` on all four; 1.2 GHz: SIGNOFF OPEN on the bench's `timing` run | runs/release_2_0.rst |
| 2.1 | 1023884 | SIGNOFF PASS and `--release` on all eight configurations, both grades (the same at d477000, before the hand-off's manifest) | runs/release_2_1.rst |

Each record holds the release's notes as the README gave them while it was current.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`, with the floorplan, clocking and port budgets), the interface (`interface.rst`), the integration notes and the review table |
| `model/` | the bit-exact reference model, its self-checks and the generator of the testbench vectors |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the self-checking top-level testbench, its clock gate checks and vectors, and the open items (`tb/pending`); the four-state reset bench and the bad inputs of the own checks |
| `constraints/` | SDC for each level, by mode (`func`, `shift`) and for the layout flow, and the grades' periods and budgets (`grade.tcl`) |
| `flow/` | the layout's Tcl stages and Python floorplan and pin scripts, by level, and the hand-off views |
| `eco/` | revision B0, the outline-shrink ECO on A0's routed top |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `checks/` | the project's own sign-off scripts: scan shift, four-state reset, flat timing at each grade, SLVT and clocks, timing views by corner, spare cells, the lane's power against the top's count |
| `signoff/` | the sign-off configurations of lane, distributor, top and top_b0 at 1.125 GHz and of the same four at 1.2 GHz (`*_1200.toml`), and the specification's limits of each grade |
| `handoff/` | the generated pin tables of both revisions and the tables of spare cells (`handoff/spares/`) |
| `runs/` | the runs table, run records, report excerpts and layout pictures |

## Use

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in `tools/README.rst`, KLayout's Python module, Verilator and the sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `make ci` (the test command, also `.ci/run`) | the lock of every configuration, the model checks, the function checks of every level at 1.2 GHz side by side, the mutants and coverage of the top at 1.2 GHz beside the lane's flow through detailed placement with its checks and equivalence proof, and the early sign-off of every level at 1.2 GHz; 14 to 17 minutes in a fresh clone with an empty HOME, 18 beside a release run |
| `make LEVEL=lane drt gds views` | one level to a routed database, GDS and views; `LEVEL` is `lane`, `distributor` or `top` |
| `make b0` | revision B0 from A0's routed top, in `build/top_b0`; `make b0_equivalence` proves it against A0 |
| `make handoff_top` | the hand-off views of both revisions into `build/handoff`, with each mode's SDC at each grade and a manifest of the release |
| `make signoff` | every level and B0 from a clean checkout to GDS at the 1.2 GHz grade, the equivalence proofs of the routed netlists, the hand-off views, the sign-off command on the eight configurations, the project's own checks on both revisions at both grades, and the tables of spares in `handoff/spares/` |
| `make release` | `signoff run --release` on the eight configurations, after `make signoff` in the same build, into `build/signoff_release` |
| `make model` | the reference model's self-checks |
| `make LEVEL=lane spares`, `make spares_cases` | the spare check on one level's routed database, and its three bad inputs |

The layout is built for the grade that `GRADE` names (1200, the default); the sign-off configurations of each grade time the same layouts.
A stage is redone when the content of its inputs changes.
Builds go to `build/`, which `make signoff` creates when a fresh checkout has none.
A whole `make signoff` writes over 20 GB there, so before it, point `build/` at a disk with room to spare, for example `ln -s /path/on/a/large/disk build`, and keep the link out of the repository.

Release 1.3 is built from its own commit: `git checkout 04185e1` in a clone with the repository's whole history, then `make signoff` there.
Its make rebuilds release 1.2 from commit 6213a0b first, so a shallow clone needs `git fetch --unshallow`.
