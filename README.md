# Pilaster-TRB

Pilaster-TRB is the timing recovery bank of a coherent optical receiver DSP, built in ASAP7 for a core clock of 1.125 GHz.
It takes the forward FFT output of one polarization, 32 bins a cycle, steers the bins of four digital subcarriers to four lanes, estimates each subcarrier's timing error once a block by Godard band-edge correlation, and removes it by a linear phase ramp ahead of the subcarrier's inverse FFT.
A bin distributor, four subcarrier lanes with three two-port SRAMs each, and a top with the APB register file, four proportional-integral loop filters and the output staging make 117,000 cells at synthesis and 138,000 placed cells after the clock trees and hold repair, against an estimate of 119,000 in the plan.
The block comes in two revisions: A0, and B0, which gives the east tenth of A0's outline to the neighbouring block.

| Revision A0, 348.624 x 157.41 um | Revision B0, 313.74 x 157.41 um |
|---|---|
| ![Routed top of revision A0: four lanes above the distributor strip, the control column on the east](runs/top_routed_small.png) | ![Routed top of revision B0: the control logic east of lane 3](runs/top_b0_routed_small.png) |

## Release 1.0

Release 1.0 contains both revisions of the block: the RTL and its testbench, the constraints of both modes, the flow that builds every level from the RTL and B0 from A0 by a scripted ECO, the sign-off configurations, and the hand-off views of the chip top that `make handoff_top` writes (GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF, the SDC of each mode and the pin tables in `handoff/`).
The integration notes (`doc/integration.rst`) cover both revisions.

## Status

Release 1.1 is not made yet: the one clean `make signoff` and the `--release` runs that it needs have not been run.
What it will change from release 1.0 is in the work below; release 1.0's record stands as it was (runs/release.rst).

- The partitions' supply pins are now the pieces of their straps where the top's straps land (runs/landings.rst).
  Release 1.0's 'tool:' rows had described the drop check wrongly: it joins each partition's node to the centre of every pin shape, and the whole straps put each lane's current at its mid-height.
  With the new pins sign-off's drop check passes at the top of both revisions, and the 'tool:' rows and the project's own drop check that stood in are gone.
- The top's limits count each lane at 18.0 mW for the drop; the top's power is recorded at 85.89 mW.
- The top's routed hold floor is 5 ps, for the step to sign-off measured on this build.
- The excerpt writer takes the path of least slack and checks it against the run's figure.
- `make signoff` creates the build folder in a fresh checkout.

The development runs of this work, each a whole sign-off run of the named commit's layout in the working build folder, not a clean checkout:

| Configuration | Layout of commit | Verdict | Setup, hold at sign-off | Drop (limit) |
|---|---|---|---|---|
| lane | 1d36d8f | SIGNOFF PASS | +30.3 ps, +5.7 ps | 0.42% (1.0%) |
| distributor | 1d36d8f | SIGNOFF PASS | +78.3 ps, +4.2 ps | 0.19% (1.0%) |
| top (A0) | b5625c4 | SIGNOFF PASS | +20.3 ps, +1.8 ps | 1.72% VDD, 1.53% VSS (2.0%) |
| top_b0 (B0) | b5625c4 | SIGNOFF PASS | +22.5 ps, +1.1 ps | 1.76% VDD, 1.54% VSS (2.0%) |

The project's own checks ran on this build (`make own_checks_a0` and `own_checks_b0`, not from a clean checkout): scan shift, the four-state reset runs, the levels report and the floorplan checks pass on both revisions, and flat timing fails on both.
Flat timing misses hold at FF on the FFT inputs into the distributor, by 3.4 ps (total -554 ps) in A0 and 2.7 ps (total -284 ps) in B0, with setup met by +11.5 and +13.9 ps; it stands as a listed miss (runs/landings.rst).
The table below is release 1.0's, from its clean run at commit 1411195; where the lines above differ, they are the newer figures.

| Target (SS, 0.63 V, 100 C, 5% OCV; hold also at FF) | A0 | B0 |
|---|---|---|
| core clock 1.125 GHz, setup uncertainty 27 ps | setup slack at SS: lane +22.0 ps, distributor +92.6 ps, top +45.5 ps | top +45.6 ps (partitions as A0) |
| hold uncertainty 8 ps, at FF | lane +6.2 ps, distributor +6.0 ps, top +0.9 ps | top +0.3 ps |
| flat timing across the hierarchy | setup +17.3 ps at SS, hold +0.2 ps at FF | setup +17.3 ps, hold +2.0 ps |
| APB 100 MHz, uncertainty 0.3 ns, input 4.0 ns, output 4.5 ns | met | met |
| FFT input delay 580 ps, lane output delay 400 ps | met | met |
| scan shift mode at 100 MHz | met, every chain flushed | met, every chain flushed |
| throughput 32 bins a cycle | 32.0 | same logic |
| timing loop at most 18 cycles | 12 | same logic |
| SLVT at most 28% of cells | lane 18.3%, distributor 3.9%, top 11.1% | top 11.1% |
| utilization: lane 53%, distributor 50% (placed) | lane 52.9%, distributor 49.7% (55.7% and 55.8% routed) | partitions as A0 |
| plain top channels at most 12 um | largest plain square 11.25 um | 9.75 um |
| outline about 2.2:1, pins clear of the east tenth | 2.215:1; north and south pins west of x = 281 | 0.9 of A0's width and A0's height; no north, south or west pin moved |
| frozen outlines: lane 7,950, distributor 5,750, top 56,000 um2 | 7,850.8, 5,700.0, 54,876.9 | 49,385.8 (at most 0.9 of A0) |
| layers: lane M5, distributor M6, top M7, M8/M9 power | met | met |
| static drop at most 3% (top 2.0%, partitions 1.0%), 2 mW per buffer macro | lane 0.17%, distributor 0.15%; top 1.31% VDD, 1.61% VSS by the project's own check; sign-off's check open (5.75%) | top 1.31% VDD, 1.61% VSS by the own check; sign-off's open (5.75%) |
| DRC, LVS, equivalence | pass at every level | pass; B0's netlist proven equal to A0's |
| coverage 90% of lines and branches | lane 99.8% / 99.7%, distributor 100% / 100%, top 99.8% / 99.5% | as A0 |
| mutants | lane 100% (control 85%), distributor 100% (95%), top 93.3% (85%); survivors in tb/README.rst | as A0 |
| hold cells | lane 1,176, distributor 1,620, top 2,675 | top 2,757 |

Timing and power through the SRAM macros rest on their typical-only model with a 10% derate and are estimates.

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
| `checks/` | the project's own sign-off scripts: scan shift, four-state reset, flat timing, SLVT and clocks |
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
| `make signoff` | every level and B0 from a clean checkout to GDS, the hand-off views, the sign-off command on every configuration, and the project's own checks on both revisions |
| `make model` | the reference model's self-checks |

A stage is redone when the content of its inputs changes.
Builds go to `build/`, which `make signoff` creates when a fresh checkout has none.
A whole `make signoff` wrote 14 GB there and ran for about 80 minutes in release 1.0's run (runs/release.rst), so before it, point `build/` at a disk with that room, for example `ln -s /path/on/a/large/disk build`, and keep the link out of the repository.
