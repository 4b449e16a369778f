# Pilaster-TRB

Pilaster-TRB is the timing recovery bank of a coherent optical receiver DSP, built in ASAP7 for a core clock of 1.125 GHz.
It takes the forward FFT output of one polarization, 32 bins a cycle, steers the bins of four digital subcarriers to four lanes, estimates each subcarrier's timing error once a block by Godard band-edge correlation, and removes it by a linear phase ramp ahead of the subcarrier's inverse FFT.
A bin distributor, four subcarrier lanes with three two-port SRAMs each, and a top with the APB register file, four proportional-integral loop filters and the output staging make 117,000 cells at synthesis and 138,000 placed cells after the clock trees and hold repair, against an estimate of 119,000 in the plan.
The block comes in two revisions: A0, and B0, which gives the east tenth of A0's outline to the neighbouring block.

| Revision A0, 348.624 x 157.41 um | Revision B0, 313.74 x 157.41 um |
|---|---|
| ![Routed top of revision A0: four lanes above the distributor strip, the control column on the east](runs/top_routed_small.png) | ![Routed top of revision B0: the control logic east of lane 3](runs/top_b0_routed_small.png) |

## Release 1.1

Release 1.1 is the current release, made from one clean `make signoff` at commit d174376 in an empty build folder (runs/release_1_1.rst): the lane, the distributor, the top (A0) and B0 all give SIGNOFF PASS, every own check passes on both revisions, and `signoff run --release` passes on all four configurations of that build.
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

Figures from release 1.1's clean run at commit d174376 (runs/release_1_1.rst); a second clean `make signoff` at commit 5398d12, which changed no layout input, repeated every one of them.

| Target (SS, 0.63 V, 100 C, 5% OCV; hold also at FF) | A0 | B0 |
|---|---|---|
| sign-off | SIGNOFF PASS for lane, distributor and top; `--release` passes on each | SIGNOFF PASS for top_b0; `--release` passes |
| core clock 1.125 GHz, setup uncertainty 27 ps | setup slack at SS: lane +30.3 ps, distributor +74.9 ps, top +22.0 ps | top +22.0 ps (partitions as A0) |
| hold uncertainty 8 ps, at FF | lane +5.7 ps, distributor +7.4 ps, top +1.9 ps | top +1.6 ps |
| flat timing across the hierarchy | setup +22.0 ps at SS, hold +2.5 ps at FF | setup +22.0 ps, hold +0.8 ps |
| APB 100 MHz, uncertainty 0.3 ns, input 4.0 ns, output 4.5 ns | met | met |
| FFT input delay 580 ps, lane output delay 400 ps | met | met |
| scan shift mode at 100 MHz | met, every chain flushed | met, every chain flushed |
| throughput 32 bins a cycle | 32.0 | same logic |
| timing loop at most 18 cycles | 12 | same logic |
| SLVT at most 28% of cells | lane 18.8%, distributor 2.0%, top 8.2% | top 8.1% |
| utilization: lane 53%, distributor 50% (placed) | lane 52.9%, distributor 49.7% (55.7% and 56.4% routed) | partitions as A0 |
| plain top channels at most 12 um | largest plain square 10.50 um | 9.75 um |
| outline about 2.2:1, pins clear of the east tenth | 2.215:1; north and south pins west of x = 281 | 0.9 of A0's width and A0's height; no north, south or west pin moved |
| frozen outlines: lane 7,950, distributor 5,750, top 56,000 um2 | 7,850.8, 5,700.0, 54,876.9 | 49,385.8 (at most 0.9 of A0) |
| layers: lane M5, distributor M6, top M7, M8/M9 power | met | met |
| static drop at most 3% (top 2.0%, partitions 1.0%), 2 mW per buffer macro | lane 0.42%, distributor 0.18%; top 0.94% VDD, 1.05% VSS | top 0.94% VDD, 1.05% VSS |
| power of the workload | lane 35.77 mW (11.14 mW without its macros), distributor 8.58 mW, top 86.09 mW | top 86.09 mW |
| DRC, LVS, equivalence | pass at every level; each level's routed netlist proven equal to the RTL (runs/routed_equivalence.rst) | pass; B0's netlist proven equal to A0's and to the RTL |
| coverage 90% of lines and branches | lane 99.8% / 99.7%, distributor 100% / 100%, top 99.8% / 99.5% | as A0 |
| mutants | lane 100% (control 85%), distributor 100% (95%), top 93.3% (85%); survivors in tb/README.rst | as A0 |
| hold cells | lane 1,153, distributor 2,044, top 2,940 | top 3,016 |

Timing and power through the SRAM macros rest on their typical-only model with a 10% derate and are estimates.
Hold at the top is met with less than 2 ps on APB inputs into the bridge, in sign-off and flat, beyond the APB clock's 300 ps of uncertainty. On the core clock the least hold at the top is +4.3 ps (A0) and +4.1 ps (B0) in sign-off and +4.4 and +4.1 ps flat, beyond its 8 ps, in the repeated run at commit 5398d12 (runs/release_1_1.rst).
Sign-off's comparison of netlist and RTL rests 779 compare points of the lane's rotators and 272 of the top's loop filters on random cycles; the project's equivalence proof of each routed netlist, which `make signoff` runs since commit 5398d12, covers them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`, with the floorplan, clocking and port budgets), the interface (`interface.rst`), the integration notes and the review table |
| `model/` | the bit-exact reference model, its self-checks and the generator of the testbench vectors |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the self-checking top-level testbench, its clock gate checks and vectors; the four-state reset bench |
| `constraints/` | SDC for each level, by mode (`func`, `shift`) and for the layout flow |
| `flow/` | the layout's Tcl stages and Python floorplan and pin scripts, by level, and the hand-off views |
| `eco/` | revision B0, the outline-shrink ECO on A0's routed top |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `checks/` | the project's own sign-off scripts: scan shift, four-state reset, flat timing, SLVT and clocks, timing views by corner |
| `signoff/` | the sign-off configurations of lane, distributor, top and top_b0, the specification's limits and the open items |
| `handoff/` | the generated pin tables of both revisions |
| `runs/` | the runs table, run records, report excerpts and layout pictures |

## Use

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in `tools/README.rst`, KLayout's Python module, Verilator and the sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `make ci` (the test command, also `.ci/run`) | model checks, the function checks and mutants of every level, the lane through global placement with its checks and equivalence proof, the early sign-off of every level |
| `make LEVEL=lane drt gds views` | one level to a routed database, GDS and views; `LEVEL` is `lane`, `distributor` or `top` |
| `make b0` | revision B0 from A0's routed top, in `build/top_b0`; `make b0_equivalence` proves it against A0 |
| `make handoff_top` | the hand-off views of both revisions into `build/handoff` |
| `make signoff` | every level and B0 from a clean checkout to GDS, the equivalence proofs of the routed netlists, the hand-off views, the sign-off command on every configuration, and the project's own checks on both revisions |
| `make model` | the reference model's self-checks |

A stage is redone when the content of its inputs changes.
Builds go to `build/`, which `make signoff` creates when a fresh checkout has none.
A whole `make signoff` wrote 11 GB there and ran for 44 minutes with `SIGNOFF_ARGS="-j 12"` in release 1.1's run (runs/release_1_1.rst), so before it, point `build/` at a disk with room to spare, for example `ln -s /path/on/a/large/disk build`, and keep the link out of the repository.
