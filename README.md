# Pilaster-TRB

Pilaster-TRB is the timing recovery bank of a coherent optical receiver DSP, built in ASAP7 for a core clock of 1.125 GHz and, from release 2.0, of 1.2 GHz.
It takes the forward FFT output of one polarization, 32 bins a cycle, steers the bins of four digital subcarriers to four lanes, estimates each subcarrier's timing error once a block by Godard band-edge correlation, and removes it by a linear phase ramp ahead of the subcarrier's inverse FFT.
A bin distributor, four subcarrier lanes with three two-port SRAMs each, and a top with the APB register file, four proportional-integral loop filters and the output staging make 119,000 cells at synthesis and 141,000 placed cells after the clock trees and hold repair in release 2.0, against an estimate of 119,000 in the plan.
The block comes in two revisions: A0, and B0, which gives the east tenth of A0's outline to the neighbouring block.

| Revision A0, 348.624 x 157.41 um | Revision B0, 313.74 x 157.41 um |
|---|---|
| ![Routed top of revision A0: four lanes above the distributor strip, the control column on the east](runs/top_routed_small.png) | ![Routed top of revision B0: the control logic east of lane 3](runs/top_b0_routed_small.png) |

## Release 2.0

Release 2.0 is the current release, made from one clean `make signoff` at commit 492b7e5 in an empty build folder (runs/release_2_0.rst).
It adds a 1.2 GHz grade of the core clock (period 0.8333 ns) as a drop-in part: the same function cycle for cycle, the same outlines, pins and macro places in A0 and B0.
One layout of each level and revision is built at 0.8333 ns and signed off at both grades.

- At 1.125 GHz the lane, the distributor, the top (A0) and B0 give SIGNOFF PASS, every own check passes on both revisions, and `signoff run --release` passes on all four.
- At 1.2 GHz every check of lane_1200, distributor_1200, top_1200 and top_b0_1200 passes but the locked testbench's `timing` run and the coverage, mutant and gate simulation checks that need it, so they give SIGNOFF OPEN and **the 1.2 GHz grade is not signed off**. At 0.8333 ns that run's random gaps start no block 76 or 77 cycles after the previous one, so its own check that both sides of the timing word rule were reached fails, while every block agrees with the model; at 0.8888, 0.87, 0.85 and 0.80 ns, and with other seeds, it passes (tb/README.rst, tb/pending). The own checks, flat timing at 1.2 GHz among them, pass.

What changed from release 1.3:

- Every level is laid out again from the RTL at 0.8333 ns, so every mask changes. The outlines, the pin tables in `handoff/`, the LEF footprints and the macro places are release 1.3's.
- `LOST` comes from the RTL's own logic in every layout. The RTL is release 1.3's, unchanged, and release 1.3's metal patch and its rebuild of release 1.2 left the tree.
- The constraints give each grade's period and FFT and lane budgets once (`constraints/grade.tcl`); every sign-off mode names its grade.
- The layout's constraints give the scan enables no setup budget at the core period, the lane's width is held at 68.256 um, the distributor's input register bands are eight rows, and the routed top gets 26 ps more hold on its FFT inputs for flat timing (runs/layout_1200.rst).
- The hand-off's port budgets count from the register nearest the mean clock arrival at every corner, and the hand-off holds each mode's SDC at each grade (`doc/integration.rst`).
- Both grades count each lane at 20 mW, and `checks/lane_power.py` holds the lane's runs to it (17.23 mW at 1.125 GHz, 17.61 mW at 1.2 GHz).
- Release 1.3's layouts timed at 1.2 GHz are recorded in runs/grade_1200.rst, and the grade's review in `doc/design_review.rst` (R7-1 to R7-8).

Release 1.3 is built from its own commit (see Use). The records of releases 1.0 to 1.3 below stand as they were.

## Release 1.3

Release 1.3 was made from one clean `make signoff` at commit 04185e1 in an empty build folder (runs/release_1_3.rst). The lane, the distributor, the top (A0), B0 against A0 (top_b0) and B0 against its own release 1.2 layout (top_b0_metal) all give SIGNOFF PASS, every own check passes on both revisions, and `signoff run --release` passes on all five configurations of that build.
It adds a sticky loss-of-lock flag, made in the top's metal layers alone on release 1.2's routed tops:

- `STATUS` bits 7:4 are `LOST`, one for each lane, set when the lane's lock detector loses lock by an error, cleared by writing 1 or by the core reset (W1C); `ID` bits 15:8 read 0x02. The interface document gives the register and the cases where requests meet; the specification's section on the loss-of-lock flag gives the cycle in which `LOST` sets.
- The change uses 62 of the top's 494 spare cells in both revisions, 8 of them spare flops, and moves the D pins of six read hold registers onto them (`eco/lost_flag.patch`; runs/lost_patch.rst). One of the 62, a buffer, delays the scan input `scan_in[19]` for hold, since the patch moved the register from which the port budgets count. No cell is added, removed, moved or resized. runs/top_patch.png and runs/top_b0_patch.png draw the patch's wires.
- Only the masks M1, V1, M2, V2, M3, V3 and M4 differ from release 1.2's, in A0 and in B0; every base layer, V4 and up and M5 and up are unchanged (`make masks_a0`, `make masks_b0`).
- `make signoff` rebuilds release 1.2 from its own sources (`make base`), holds it to release 1.2's netlists, DEFs and views byte for byte, and makes the patch on both revisions' routed tops. The lane and the distributor are release 1.2's.

The pin tables in `handoff/`, the LEF and the outlines are unchanged; the top's timing models, netlist, parasitics and GDS are new (`doc/integration.rst`).
The records of releases 1.0, 1.1 and 1.2 below stand as they were.

## Release 1.2

Release 1.2 was made from one clean `make signoff` at commit 6213a0b in an empty build folder (runs/release_1_2.rst): the lane, the distributor, the top (A0) and B0 all give SIGNOFF PASS, every own check passes on both revisions, and `signoff run --release` passes on all four configurations of that build.
It is the base for metal-only changes: every level of both revisions carries spare cells, and its routed databases are the start of the next change's frozen check.
It contains what release 1.1 contains, with these changes:

- Every level carries groups of spare cells, LVT, each with tie cells, inverters, buffers, two-input gates, an AOI and an OAI gate, an XOR gate, a full adder (not in the distributor) and two scan flops, so that every register has a group within 30 um (the specification's section on spare cells; runs/spares.rst). The flow inserts them after global placement, and the RTL is unchanged.
- The spare flops are in the scan chains, and join the ungated clock after the tree is built, so they don't steer the tree builder.
- The top's clock tree is built without skew on purpose, as the partitions' always were, because with a bound of 20 ps the loop filters' product registers came out early and the top missed its global route floor in two of four trials (runs/spares.rst).
- `make signoff` runs the spare check (`checks/spares.tcl`) on every level of both revisions, with three bad inputs that must fail it, and writes the tables of spares into `handoff/spares/`. The integration notes (`doc/integration.rst`) say how a metal-only change uses them.

The hand-off views of both revisions carry the spares, and the pin tables in `handoff/` are unchanged.

| Spares | Lane (each of 4) | Distributor | Top A0 | Top B0 |
|---|---|---|---|---|
| groups, cells | 12, 228 | 9, 162 | 26, 494 | 26, 494 |
| area, share of the core | 27.12 um2, 0.35% | 18.90 um2, 0.34% | 58.76 um2, 0.11% | 58.76 um2, 0.12% |
| farthest register from a group (reach 30 um) | 25.7 um | 25.1 um | 24.8 um | 21.6 um |
| leakage at SS | 2.40 uW | 1.69 uW | 5.20 uW | 5.20 uW |
| spare flops and their clock against nearby registers | 24, -1.5 to +16.1 ps | 18, +0.6 to +3.1 ps | 45 on clk, 7 on pclk, -2.5 to +37.4 ps | as A0, -2.5 to +37.7 ps |

The block holds 83 groups and 1,568 spare cells in all; the tables are in `handoff/spares/`, and runs/lane_spares.png, runs/top_spares.png and their kin show where the groups are.

## Release 1.1

Release 1.1 was made from one clean `make signoff` at commit d174376 in an empty build folder (runs/release_1_1.rst): the lane, the distributor, the top (A0) and B0 all give SIGNOFF PASS, every own check passes on both revisions, and `signoff run --release` passes on all four configurations of that build.
It contains what release 1.0 contains, with these changes:

- The partitions' supply pins are the pieces of their straps where the top's straps land: for a lane, the M5 pieces under the top's M6 straps; for the distributor, the M6 pieces under the top's M7 straps. One setting gives both the top's straps and the pins (runs/landings.rst). Release 1.0's 'tool:' rows had described the drop check wrongly; with the new pins the top's drop check passes and the rows are gone.
- The top's M8 straps stand at half the M9 pitch (5.4 um), which halved the top's drop to 0.94% on VDD and 1.05% on VSS (runs/mesh_m8.rst). The M9 straps, the block's supply pins, are unchanged.
- The top's limits count each lane at 18.0 mW for power and drop, and the top's power is 86.09 mW.
- The distributor's layout keeps 6 ps more hold on its FFT inputs than sign-off asks, and the top's routed hold floor is 5 ps, for the steps to the flat netlist and to sign-off measured on the FFT inputs (runs/flat_hold.rst, runs/landings.rst).
- Flat timing reads each level's netlist and parasitics from its sign-off run and counts port budgets from the hand-off constraints' reference pins (runs/flat_hold.rst).
- The report excerpts take each mode's path of least slack and check it against the run's figure; `make signoff` creates the build folder in a fresh checkout.

The hand-off views of both revisions (`make handoff_top`) come from this run; the pin tables in `handoff/` are unchanged from release 1.0, and the supply pins of the partitions inside the block are new (`doc/integration.rst`).

## Since release 1.1

These change no layout and no figure of release 1.1; a clean `make signoff` at commit 5398d12 repeated all of them.

- `make signoff` proves each level's routed netlist and B0's equal to the RTL (runs/routed_equivalence.rst).
- The A0 own checks hold the partitions' timing views corner against corner, so that a fast view can't carry slow delays (runs/view_corners.rst).
- Sign-off's DRC checks a sample of each die's windows; further draws of the sample on the repeated run's build passed at every level and brought the windows checked to 76% of the lane, 79% of the distributor, 38% of A0's top and 37% of B0's (runs/drc_review.rst). The rest of the windows are unchecked by the deck.
- Each note of the sign-off command's notes on closing at version 1.6d that concerns the kit or every kit is set against the file of the flow that follows it (runs/closing_notes.rst); no run was made for it.

## Release 1.0

Release 1.0 contains both revisions of the block: the RTL and its testbench, the constraints of both modes, the flow that builds every level from the RTL and B0 from A0 by a scripted ECO, the sign-off configurations, and the hand-off views of the chip top that `make handoff_top` writes (GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF, the SDC of each mode and the pin tables in `handoff/`).
The integration notes (`doc/integration.rst`) cover both revisions.
Its record is runs/release.rst: the lane and the distributor signed off, and the top of both revisions gave SIGNOFF OPEN on the drop check alone.

## Status

Figures from release 2.0's clean run at commit 492b7e5 (runs/release_2_0.rst), at both grades. Setup is at SS and hold at FF; B0's partitions are A0's.

| Target (SS, 0.63 V, 100 C, 5% OCV; hold also at FF) | 1.125 GHz, A0 | 1.125 GHz, B0 | 1.2 GHz, A0 | 1.2 GHz, B0 |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS for lane, distributor and top; every own check passes | SIGNOFF PASS for top_b0; every own check passes | SIGNOFF OPEN for lane_1200, distributor_1200 and top_1200 on the bench's timing run alone (tb/pending); every own check passes | SIGNOFF OPEN for top_b0_1200, as A0 |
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
| outline about 2.2:1, pins clear of the east tenth | 348.624 x 157.41 um, 2.215:1, release 1.3's | 313.74 x 157.41 um, release 1.3's; no north, south or west pin moved | same | same |
| die areas held to release 1.3's | lane 7,850.8, distributor 5,700.0, top 54,876.9 um2 | 49,385.8 um2 | the 1.2 GHz windows met | met |
| layers: lane M5, distributor M6, top M7, M8/M9 power | met | met | met | met |
| static drop at most 3% (top 2.0%, partitions 1.0%), 2 mW per buffer macro, lanes at 20 mW | lane 0.42%, distributor 0.19%, top 1.03% | top 1.03% | lane 0.44%, distributor 0.21%, top 1.06% | top 1.07% |
| power of the workload | lane 35.86 mW (11.23 mW without its macros), distributor 8.50 mW, top 94.10 mW | top 94.08 mW | lane 37.41 mW (11.61 mW), distributor 9.00 mW, top 94.92 mW | top 94.90 mW |
| DRC, LVS, equivalence | pass at every level; every routed netlist proven equal to the RTL | pass; B0's netlist proven equal to A0's and to the RTL | pass | pass |
| coverage 90% of lines and branches | lane 99.8% / 99.7%, distributor 100% / 100%, top 99.8% / 99.5% | as A0 | open: stops on the bench's timing run | open |
| mutants | lane 100% (control 85%), distributor 100% (95%), top 93.3% (85%); survivors in tb/README.rst | as A0 | open: stops on the bench's timing run | open |
| hold cells | lane 1,133, distributor 2,016, top 3,647 (1,232 on the FFT inputs) | top 3,681 | same layouts | same layouts |
| cells | 119,011 at synthesis; lane 24,311, distributor 24,836, top 18,897 placed and routed | top 18,931 | same layouts | same layouts |

Timing and power through the SRAM macros rest on their typical-only model with a 10% derate and are estimates.
Hold at the tops is met with under 3 ps on `pclk` paths into the APB bridge, beyond the APB clock's 300 ps of uncertainty.
Sign-off's DRC checks a sample of each die's windows; the rest are unchecked by the deck.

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
| `make ci` (the test command, also `.ci/run`) | the lock of every configuration, the model checks, the function checks of every level at 1.2 GHz side by side, the mutants and coverage at 1.125 GHz beside the lane's flow through detailed placement with its checks and equivalence proof, and the early sign-off of every level at 1.2 GHz; about 15 minutes |
| `make LEVEL=lane drt gds views` | one level to a routed database, GDS and views; `LEVEL` is `lane`, `distributor` or `top` |
| `make b0` | revision B0 from A0's routed top, in `build/top_b0`; `make b0_equivalence` proves it against A0 |
| `make handoff_top` | the hand-off views of both revisions into `build/handoff`, with each mode's SDC at each grade |
| `make signoff` | every level and B0 from a clean checkout to GDS at the 1.2 GHz grade, the equivalence proofs of the routed netlists, the hand-off views, the sign-off command on the eight configurations, the project's own checks on both revisions at both grades, and the tables of spares in `handoff/spares/` |
| `make model` | the reference model's self-checks |
| `make LEVEL=lane spares`, `make spares_cases` | the spare check on one level's routed database, and its three bad inputs |

The layout is built for the grade that `GRADE` names (1200, the default); the sign-off configurations of each grade time the same layouts.
A stage is redone when the content of its inputs changes.
Builds go to `build/`, which `make signoff` creates when a fresh checkout has none.
A whole `make signoff` writes over 10 GB there, so before it, point `build/` at a disk with room to spare, for example `ln -s /path/on/a/large/disk build`, and keep the link out of the repository.

Release 1.3 is built from its own commit: `git checkout 04185e1` in a clone with the repository's whole history, then `make signoff` there.
Its make rebuilds release 1.2 from commit 6213a0b first, so a shallow clone needs `git fetch --unshallow`.
