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

The figures below come from one `make signoff` run from a clean checkout and an empty build folder at commit 1411195 (runs/release.rst).

The lane and the distributor are **signed off**: each gives SIGNOFF PASS.
The top is **not signed off** in either revision: A0 and B0 each give SIGNOFF OPEN, with every check passed but the static drop check.
That check places each hardened partition's whole power on one M1 node at the partition's centre, although the partitions' abstracts offer their supplies only on their M5 and M6 straps, and reads 5.75% on VDD and 4.81% on VSS at those nodes against the top's 2.0%.
The item stands in `signoff/pending` with a 'tool:' reason for each revision, and the project's own drop check (`checks/top_ir.py`), which spreads each partition's current over its supply pins, stands in: 1.31% on VDD and 1.61% on VSS in both revisions.
Every one of the project's own sign-off scripts passes on both revisions.
`make signoff` therefore ends with `signoff: FAIL (signoff:top signoff:top_b0)`, the only misses being these two open items.
`signoff run --release` gives SIGNOFF PASS for the lane and the distributor, and SIGNOFF FAIL for the top of A0 and of B0 on the drop item alone, since a release admits no open row (runs/release.rst).
The RTL is frozen at 533a585 (runs/rtl_freeze.rst).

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
| `checks/` | the project's own sign-off scripts: scan shift, four-state reset, flat timing, SLVT and clocks, the top's drop |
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
Builds go to `build/`.
