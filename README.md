# Pilaster-TRB

Pilaster-TRB is the timing recovery bank of a coherent optical receiver DSP, built in ASAP7 for a core clock of 1.125 GHz.
It takes the forward FFT output of one polarization, 32 bins a cycle, steers the bins of four digital subcarriers to four lanes, estimates each subcarrier's timing error once a block by Godard band-edge correlation, and removes it by a linear phase ramp ahead of the subcarrier's inverse FFT.
A bin distributor, four subcarrier lanes with three two-port SRAMs each, and a top with the APB register file, four proportional-integral loop filters and the output staging make about 130,000 placed cells, and 143,000 after the clock trees and hold repair, against an estimate of 119,000 in the plan.

![Routed top of revision A0: four lanes above the distributor strip, the control column on the east](runs/top_routed_small.png)

## Status

Revision A0 is **not signed off**.
The lane and the distributor give SIGNOFF PASS in whole sign-off runs.
The top gives SIGNOFF OPEN: every check passes but the static drop check, which takes each hardened partition as one point load and so can't judge this top; the item stands in `signoff/pending` with a 'tool:' reason, and the project's own drop check (`checks/top_ir.py`) stands in and passes.
The project's own sign-off scripts pass on the routed levels.
`make signoff` has not yet been run end to end from a clean checkout; its steps were run one by one on the commits named below.
The RTL is frozen at 533a585 (runs/rtl_freeze.rst).
Revision B0, the outline-shrink ECO, is not built yet.

| Target (SS, 0.63 V, 100 C, 5% OCV; hold also at FF) | Measured | Run, commit |
|---|---|---|
| core clock 1.125 GHz, setup uncertainty 27 ps | setup slack at SS: lane +21.3 ps, distributor +72.9 ps, top +27.2 ps | whole sign-off runs (runs/lane_signoff.rst, runs/distributor_signoff.rst, runs/top_signoff.rst); lane 7866597, distributor 533a585, top 9b8e6bd |
| hold uncertainty 8 ps, at FF | lane +8.0 ps, distributor +8.2 ps, top +8.2 ps | same runs |
| flat timing across the hierarchy | setup +16.4 ps at SS, hold +7.7 ps at FF | checks/flat_timing.tcl, 9b8e6bd |
| APB 100 MHz, uncertainty 0.3 ns, input 4.0 ns, output 4.5 ns | met | top sign-off, 9b8e6bd |
| FFT input delay 580 ps | met, after the ECO that took needless hold cells off these inputs | runs/top_route.rst, 9b8e6bd |
| lane output delay 400 ps | met | top sign-off, 9b8e6bd |
| throughput 32 bins a cycle | 32.0 | bench run `test=workload`, every sign-off run |
| timing loop at most 18 cycles | 12 | bench run `test=workload`, every sign-off run |
| SLVT at most 28% of cells | lane 17.5%, distributor 1.3%, top 14.8% | checks/levels_report.py, 9b8e6bd |
| utilization: lane 53%, distributor 50% | lane 53.8%, distributor 51.9% at placement (56.9% and 58.7% after routing) | runs/rtl_freeze.rst, 533a585 |
| plain top channels at most 12 um | 9.9 um in A0, 9.75 um in B0's outline | flow/check_floorplan.py, 9b8e6bd |
| outline about 2.2:1, pins clear of the east tenth | 333.936 x 160.92 um (2.08:1); no north or south pin east of x = 270 | runs/placement.rst, flow/check_floorplan.py |
| layers: lane M5, distributor M6, top M7, M8/M9 power | met in each level's routing check | whole sign-off runs |
| static IR drop at most 3% (top 2.0%, partitions 1.0%), 2 mW per buffer macro | lane 0.15%, distributor 0.19%; top 1.94% VDD, 1.79% VSS by the project's own check (sign-off's point-load check reads 6.1%, open) | runs/top_ir.rst, 9b8e6bd |
| coverage 90% of lines and branches | lane 99.8% / 99.7%, distributor 100% / 100% | whole sign-off runs |
| mutants | caught by the bar at every level; the survivors and why no port shows them are in tb/README.rst | whole sign-off runs |

Timing and power through the SRAM macros rest on their typical-only model with a 10% derate and are estimates.
The specification's limits plan twice the requirements' cell counts at every level, which `signoff/pending` lists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`, with the floorplan, clocking and port budgets), the interface (`interface.rst`), the integration notes and the review table |
| `model/` | the bit-exact reference model, its self-checks and the generator of the testbench vectors |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the self-checking top-level testbench and its vectors; the four-state reset bench |
| `constraints/` | SDC for each level, by mode (`func`, `shift`) and for the layout flow |
| `flow/` | the layout's Tcl stages and Python floorplan and pin scripts, by level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `checks/` | the project's own sign-off scripts: scan shift, four-state reset, flat timing, SLVT and clocks, the top's drop |
| `signoff/` | the sign-off configurations, the specification's limits and the open items |
| `runs/` | the runs table, run records, report excerpts and layout pictures |

## Use

You need the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, the tools listed in `tools/README.rst`, KLayout's Python module, Verilator and the sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `make ci` (the test command, also `.ci/run`) | model checks, the function checks and mutants of every level, the lane through global placement with its checks and equivalence proof, the early sign-off of every level |
| `make LEVEL=lane drt gds views` | one level to a routed database, GDS and views; `LEVEL` is `lane`, `distributor` or `top` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, and the project's own checks |
| `make model` | the reference model's self-checks |

A stage is redone when the content of its inputs changes.
Builds go to `build/`.
