# Pilaster-TRB

Pilaster-TRB is the timing recovery bank of a coherent optical receiver DSP, built in ASAP7 for a core clock of 1.125 GHz.
It takes the forward FFT output of one polarization, 32 bins a cycle, steers the bins of four digital subcarriers to four lanes, estimates each subcarrier's timing error once a block by Godard band-edge correlation, and removes it by a linear phase ramp ahead of the subcarrier's inverse FFT.
A bin distributor, four subcarrier lanes with three two-port SRAMs each, and a top with the APB register file, four proportional-integral loop filters and the output staging make about 130,000 placed cells, and 143,000 after the clock trees and hold repair, against an estimate of 119,000 in the plan.

![Routed top of revision A0: four lanes above the distributor strip, the control column on the east](runs/top_routed_small.png)

## Status

The design is **not signed off**.
The lane gives SIGNOFF PASS.
The distributor and the top are routed to GDS; their whole sign-off runs are listed in `signoff/pending` until they pass, and revision B0 is not built yet.

| Target (SS, 0.63 V, 100 C, 5% OCV; hold also at FF) | Measured | Run, commit |
|---|---|---|
| core clock 1.125 GHz, setup uncertainty 27 ps | lane +21.3 ps, distributor +61.6 ps, top +18.3 ps setup slack at SS | sign-off of the lane (runs/lane_signoff.rst); slack checks of the distributor and top (runs/distributor_route.rst, runs/top_route.rst); 45bd258 |
| hold uncertainty 8 ps, at FF | lane +8.0 ps, distributor +7.4 ps, top +6.8 ps | same runs, 45bd258 |
| flat timing across the hierarchy | setup +13.8 ps at SS, hold +6.5 ps at FF | checks/flat_timing.tcl on the routed levels, 58e775b |
| APB 100 MHz, uncertainty 0.3 ns, input 4.0 ns, output 4.5 ns | met in the top's slack check | runs/top_route.rst, 45bd258 |
| FFT input delay 580 ps | met; FFT pins to D1 +81 ps at placement | runs/placement.rst, 89bcdf4 |
| lane output delay 400 ps | met in the top's slack check | runs/top_route.rst, 45bd258 |
| throughput 32 bins a cycle | 32.0 | bench run `test=workload`, 7866597 |
| timing loop at most 18 cycles | 12 | bench run `test=workload`, 7866597 |
| SLVT at most 28% of cells | lane 17.5%, distributor 1.5%, top 12.3% | checks/levels_report.py, 58e775b |
| utilization: lane 53%, distributor 50% | lane 53.8%, distributor 51.9% at placement (56.9% and 58.7% after routing) | runs/placement.rst, runs/lane_signoff.rst; 89bcdf4, 45bd258 |
| plain top channels at most 12 um | 9.9 um in A0, 9.75 um in B0's outline | flow/check_floorplan.py, 6e5cdfd |
| outline about 2.2:1, pins clear of the east tenth | 333.936 x 160.92 um (2.08:1); no north or south pin east of x = 270 | runs/placement.rst, 6e5cdfd |
| layers: lane M5, distributor M6, top M7, M8/M9 power | lane passes sign-off's routing check; distributor and top routed to their limits | runs/*_route.rst, 45bd258 |
| static IR drop at most 3% (top 2.0%, partitions 1.0%) | lane 0.15%; distributor and top not yet judged | runs/lane_signoff.rst, 39e8589 |
| coverage 90% of lines and branches | 99.8% lines, 99.7% branches | sign-off of the lane, 39e8589 |

Timing through the SRAM macros rests on their typical-only model with a 10% derate and is an estimate.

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
| `checks/` | the project's own sign-off scripts |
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
