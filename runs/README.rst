Runs
====

One row for each run that decided something.
Slack figures are at the slow corner in func unless a row says otherwise, in ps.
Overflow is the count of crowded gcells at global route, DRC the router's violations after detailed routing, and hold cells the cells that hold repair added.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Hold cells
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - d315295
     - lane
     - detailed placement
     - +15.4
     - 0
     - not repaired
     - none
     - 0 (trial route)
     - not routed
     - 7,743.6 die, 53.8%
     - placement.rst
   * - f27bab7
     - distributor
     - global route
     - +72.4
     - 0
     - not repaired
     - none
     - 8,980
     - not routed
     - 4,521.3 die, 57.4%
     - distributor_congestion.rst
   * - 89bcdf4
     - distributor
     - global route
     - +78.0
     - 0
     - not repaired
     - none
     - 0
     - not routed
     - 5,474.9 die, 51.0%
     - distributor_congestion.rst
   * - f27bab7
     - top
     - detailed placement
     - -45.3
     - -209.3
     - not repaired
     - none
     - not routed
     - not routed
     - 50,757 die
     - top_accumulator.rst
   * - 89bcdf4
     - top
     - detailed placement
     - -78.2
     - -1,783.1
     - not repaired
     - none
     - not routed
     - not routed
     - 53,737 die
     - top_accumulator.rst
   * - 6e5cdfd
     - top
     - detailed placement
     - +26.1
     - 0
     - not repaired
     - none
     - 0 (trial route)
     - not routed
     - 53,737 die
     - placement.rst
   * - a139e41
     - lane
     - GDS and views
     - +16.4
     - 0
     - +6.9 (FF)
     - 1,525
     - 0
     - 0
     - 7,743.6 die, 56.9%
     - lane_route.rst
   * - 7866597
     - lane
     - whole sign-off, SIGNOFF PASS
     - +21.3
     - 0
     - +8.0 (FF)
     - 1,525
     - 0
     - 0
     - 7,743.6 die, 56.9%
     - lane_signoff.rst
   * - 45bd258
     - distributor
     - GDS and views, SELECT_REACH 26
     - +36.2
     - 0
     - +7.8 (FF)
     - not counted
     - 0
     - 0
     - 5,474.9 die, 57.3%
     - distributor_route.rst
   * - 45bd258
     - top
     - GDS
     - +13.8
     - 0
     - +6.5 (FF)
     - not counted
     - 0
     - 0
     - 53,737 die, 73.3%
     - top_route.rst
   * - 533a585
     - distributor
     - GDS and views, SELECT_REACH 28
     - +42.3
     - 0
     - +8.6 (FF)
     - 1,819
     - 0
     - 0
     - 5,474.9 die, 58.7%
     - first_synthesis.rst
   * - 533a585
     - top
     - GDS, on the new distributor
     - +27.8
     - 0
     - +7.7 (FF)
     - not counted
     - 0
     - 0
     - 53,737 die, 73.4%
     - top_route.rst
   * - 533a585
     - distributor
     - whole sign-off, SIGNOFF PASS
     - +72.9
     - 0
     - +8.2 (FF)
     - 1,819
     - 0
     - 0
     - 5,475.0 die, 58.7%
     - distributor_signoff.rst
   * - 9b8e6bd
     - top
     - whole sign-off, SIGNOFF OPEN (drop check only)
     - +27.2
     - 0
     - +8.2 (FF)
     - 6,443
     - 0
     - 0
     - 53,737 die, 73.4%
     - top_signoff.rst, top_route.rst, top_ir.rst
   * - 039ce28
     - lane
     - GDS and views on the 68.256 x 115.02 outline
     - +17.3
     - 0
     - +6.3 (FF)
     - 1,176
     - 0
     - 0
     - 7,850.8 die, 52.9% placed, 55.7% routed
     - outline_reshape.rst
   * - 039ce28
     - distributor
     - GDS and views on the 20.52 um strip
     - +37.4
     - 0
     - +6.0 (FF)
     - 1,620
     - 0
     - 0
     - 5,700.0 die, 49.7% placed, 55.8% routed
     - outline_reshape.rst
   * - trial before 039ce28
     - top
     - GDS, setup repair at global route
     - +25.6
     - 0
     - +3.3 (FF)
     - 3,573
     - 0
     - 0
     - 54,877 die
     - hold_repair.rst
   * - trial before 039ce28
     - top
     - GDS, no timing repair at global route
     - +11.6
     - 0
     - +3.2 (FF)
     - 2,726
     - 0
     - 0
     - 54,877 die
     - hold_repair.rst
   * - 039ce28 with the FFT input change
     - top
     - GDS
     - +35.0
     - 0
     - -4.3 (FF)
     - 2,107
     - 0
     - 0
     - 54,877 die
     - hold_repair.rst
   * - 039ce28
     - top
     - GDS; sign-off timing alone: setup +45.5, hold +0.9 (FF)
     - +35.0
     - 0
     - +3.3 (FF)
     - 2,675
     - 0
     - 0
     - 54,877 die, 72.5% routed
     - hold_repair.rst, outline_reshape.rst
   * - ae47cb9
     - top B0
     - GDS by the ECO on A0 of 039ce28
     - +35.1
     - 0
     - +3.0 (FF)
     - 2,757
     - 0
     - 0
     - 49,385.8 die, 80.6% routed
     - b0_eco.rst
   * - 1411195
     - lane
     - clean make signoff, SIGNOFF PASS
     - +22.0
     - 0
     - +6.2 (FF)
     - 1,176
     - 0
     - 0
     - 7,850.8 die, 52.9% placed, 55.7% routed
     - release.rst
   * - 1411195
     - distributor
     - clean make signoff, SIGNOFF PASS
     - +92.6
     - 0
     - +6.0 (FF)
     - 1,620
     - 0
     - 0
     - 5,700.0 die, 49.7% placed, 55.8% routed
     - release.rst
   * - 1411195
     - top
     - clean make signoff, SIGNOFF OPEN (drop check only)
     - +45.5
     - 0
     - +0.9 (FF)
     - 2,675
     - 0
     - 0
     - 54,876.9 die, 72.5% routed
     - release.rst
   * - 1411195
     - top B0
     - clean make signoff, SIGNOFF OPEN (drop check only)
     - +45.6
     - 0
     - +0.3 (FF)
     - 2,757
     - 0
     - 0
     - 49,385.8 die, 80.6% routed
     - release.rst, b0_eco.rst
   * - 1d36d8f
     - lane
     - sign-off run, landing pins, SIGNOFF PASS
     - +30.3
     - 0
     - +5.7 (FF)
     - 1,153
     - 0
     - 0
     - 7,850.8 die
     - landings.rst
   * - 1d36d8f
     - distributor
     - sign-off run, landing pins, SIGNOFF PASS
     - +78.3
     - 0
     - +4.2 (FF)
     - 1,620
     - 0
     - 0
     - 5,700.0 die
     - landings.rst
   * - b5625c4
     - top A0
     - sign-off run, landing pins and 5 ps hold floor, SIGNOFF PASS
     - +20.3
     - 0
     - +1.8 (FF)
     - 2,701
     - 0
     - 0
     - 54,876.9 die
     - landings.rst
   * - b5625c4
     - top B0
     - sign-off run, SIGNOFF PASS
     - +22.5
     - 0
     - +1.1 (FF)
     - 2,929
     - 0
     - 0
     - 49,385.8 die
     - landings.rst
   * - 446cffb on the layouts of b5625c4
     - flat A0
     - flat timing with sign-off's netlists, parasitics and the hand-off's reference pins, PASS
     - +20.1
     - 0
     - +2.1 (FF)
     - as b5625c4
     - 0
     - 0
     - as b5625c4
     - flat_hold.rst
   * - 446cffb on the layouts of b5625c4
     - flat B0
     - flat timing, FAIL on FFT inputs into the distributor
     - +22.4
     - 0
     - -1.9 (FF), total -103.7
     - as b5625c4
     - 0
     - 0
     - as b5625c4
     - flat_hold.rst
   * - 6c557fc
     - lane
     - clean make signoff, SIGNOFF PASS
     - +30.3
     - 0
     - +5.7 (FF)
     - 1,153
     - 0
     - 0
     - 7,850.8 die
     - mesh_m8.rst
   * - 6c557fc
     - distributor
     - clean make signoff, SIGNOFF PASS
     - +74.9
     - 0
     - +7.4 (FF)
     - 2,044
     - 0
     - 0
     - 5,700.0 die
     - mesh_m8.rst, flat_hold.rst
   * - 6c557fc
     - top
     - clean make signoff, SIGNOFF FAIL (drop 2.0017% on VDD)
     - +16.4
     - 0
     - +3.0 (FF)
     - not counted
     - 0
     - 0
     - 54,876.9 die
     - mesh_m8.rst
   * - 6c557fc
     - top B0
     - clean make signoff, SIGNOFF FAIL (drop 2.0023% on VDD)
     - +19.5
     - 0
     - +1.8 (FF)
     - not counted
     - 0
     - 0
     - 49,385.8 die
     - mesh_m8.rst
   * - trial on 6c557fc
     - top
     - global route, no rows in the channels between lanes; stopped
     - -54.2
     - not counted
     - -5.9
     - not counted
     - 0
     - not routed
     - 54,876.9 die
     - mesh_m8.rst
   * - trial on 6c557fc
     - top
     - detailed route, M5 straps down the channels; extraction stopped on shorts with FFT pins
     - -33.1 at global route
     - not counted
     - -2.0 at global route
     - not counted
     - 0
     - 4 markers
     - 54,876.9 die
     - mesh_m8.rst
   * - trial on 6c557fc
     - top
     - detailed route and sign-off drop check, M8 at half pitch
     - +15.3 (flow)
     - 0
     - +5.0 (FF, flow)
     - not counted
     - 0
     - 0
     - 54,876.9 die
     - mesh_m8.rst
   * - d174376
     - lane
     - clean make signoff, SIGNOFF PASS, release PASS
     - +30.3
     - 0
     - +5.7 (FF)
     - 1,153
     - 0
     - 0
     - 7,850.8 die, 52.9% placed, 55.7% routed
     - release_1_1.rst
   * - d174376
     - distributor
     - clean make signoff, SIGNOFF PASS, release PASS
     - +74.9
     - 0
     - +7.4 (FF)
     - 2,044
     - 0
     - 0
     - 5,700.0 die, 49.7% placed, 56.4% routed
     - release_1_1.rst
   * - d174376
     - top
     - clean make signoff, SIGNOFF PASS, release PASS
     - +22.0
     - 0
     - +1.9 (FF)
     - 2,940
     - 0
     - 0
     - 54,876.9 die, 72.6% routed
     - release_1_1.rst, mesh_m8.rst
   * - d174376
     - top B0
     - clean make signoff, SIGNOFF PASS, release PASS
     - +22.0
     - 0
     - +1.6 (FF)
     - 3,016
     - 0
     - 0
     - 49,385.8 die, 80.7% routed
     - release_1_1.rst
   * - 5398d12
     - lane
     - clean make signoff repeated, SIGNOFF PASS, record check passed, routed netlist proven equal to the RTL
     - +30.3
     - 0
     - +5.7 (FF)
     - 1,153
     - 0
     - 0
     - 7,850.8 die, 52.9% placed, 55.7% routed
     - release_1_1.rst, routed_equivalence.rst
   * - 5398d12
     - distributor
     - clean make signoff repeated, SIGNOFF PASS, record check passed, routed netlist proven equal to the RTL
     - +74.9
     - 0
     - +7.4 (FF)
     - 2,044
     - 0
     - 0
     - 5,700.0 die, 49.7% placed, 56.4% routed
     - release_1_1.rst, routed_equivalence.rst
   * - 5398d12
     - top
     - clean make signoff repeated, SIGNOFF PASS, record check passed, routed netlist proven equal to the RTL
     - +22.0
     - 0
     - +1.9 (FF)
     - 2,940
     - 0
     - 0
     - 54,876.9 die, 72.6% routed
     - release_1_1.rst, routed_equivalence.rst
   * - 5398d12
     - top B0
     - clean make signoff repeated, SIGNOFF PASS, record check passed, routed netlist proven equal to the RTL
     - +22.0
     - 0
     - +1.6 (FF)
     - 3,016
     - 0
     - 0
     - 49,385.8 die, 80.7% routed
     - release_1_1.rst, routed_equivalence.rst
   * - 5398d12
     - lane
     - DRC alone with seeds 2, 3, every run passed
     - not run
     - not run
     - not run
     - as above
     - not run
     - 0
     - as above
     - drc_review.rst
   * - 5398d12
     - distributor
     - DRC alone with seeds 2, 3, every run passed
     - not run
     - not run
     - not run
     - as above
     - not run
     - 0
     - as above
     - drc_review.rst
   * - 5398d12
     - top
     - DRC alone with seeds 2, 3, 4, every run passed
     - not run
     - not run
     - not run
     - as above
     - not run
     - 0
     - as above
     - drc_review.rst
   * - 5398d12
     - top B0
     - DRC alone with seeds 2, 3, 4, every run passed
     - not run
     - not run
     - not run
     - as above
     - not run
     - 0
     - as above
     - drc_review.rst
   * - trial before c514320
     - top
     - global route with spares, their scan enable on the port's net; stopped
     - -68.6
     - not counted
     - -24.8 at global route
     - not counted
     - 0
     - not routed
     - 54,876.9 die
     - spares.rst
   * - trial before c514320
     - top
     - detailed route with spares, scan enable from the nearest flop, spare flops in the tree
     - +28.8 (flow)
     - 0
     - +5.0 (FF, flow)
     - 2,381
     - 0
     - 0
     - 54,876.9 die
     - spares.rst
   * - trial before c514320
     - top
     - global route on lanes rebuilt with that enable, spare flops in the tree; stopped
     - -80.0
     - not counted
     - -9.4 at global route
     - not counted
     - 0
     - not routed
     - 54,876.9 die
     - spares.rst
   * - trial on c514320
     - top
     - detailed route, spare flops off the tree while it is built
     - +10.7 (flow)
     - 0
     - +5.3 (FF, flow)
     - 3,558
     - 0
     - 0
     - 54,876.9 die
     - spares.rst
   * - trial before 4a5a02b
     - top
     - global route with the pclk rule, tree bound of 20 ps; stopped
     - -74.0
     - not counted
     - -16.9 at global route
     - not counted
     - 1
     - not routed
     - 54,876.9 die
     - spares.rst
   * - trial before 4a5a02b
     - top
     - detailed route, no skew on purpose in the tree
     - +32.8 (flow)
     - 0
     - +5.0 (FF, flow)
     - 2,674
     - 0
     - 0
     - 54,876.9 die
     - spares.rst
   * - 6213a0b
     - lane
     - clean make signoff with spares, SIGNOFF PASS, release PASS
     - +24.1
     - 0
     - +6.3 (FF)
     - 1,215
     - 0
     - 0
     - 7,850.8 die, 53.3% placed, 55.8% routed
     - release_1_2.rst
   * - 6213a0b
     - distributor
     - clean make signoff with spares, SIGNOFF PASS, release PASS
     - +76.1
     - 0
     - +7.3 (FF)
     - 2,012
     - 0
     - 0
     - 5,700.0 die, 50.0% placed, 56.8% routed
     - release_1_2.rst
   * - 6213a0b
     - top
     - clean make signoff with spares, SIGNOFF PASS, release PASS
     - +43.7
     - 0
     - +3.7 (FF)
     - 2,674
     - 0
     - 0
     - 54,876.9 die, 72.7% routed
     - release_1_2.rst, spares.rst
   * - 6213a0b
     - top B0
     - clean make signoff with spares, SIGNOFF PASS, release PASS
     - +43.8
     - 0
     - +1.9 (FF)
     - 2,702
     - 0
     - 0
     - 49,385.8 die, 80.7% routed
     - release_1_2.rst
   * - trial before 68f8e15
     - top
     - metal patch routed on the routed database itself
     - +32.5 (flow)
     - 0
     - +5.0 (FF, flow)
     - 2,674
     - 0
     - 0; 93 other nets moved, M5 to M7 among them
     - 54,876.9 die
     - lost_patch.rst
   * - trial before 68f8e15
     - top
     - metal patch in the scratch layout, layers M2 to M4
     - +32.3 (flow)
     - 0
     - +5.3 (FF, flow)
     - 2,674
     - 0
     - 0
     - 54,876.9 die
     - lost_patch.rst
   * - 75b53d2
     - top
     - clean make signoff, metal patch on release 1.2, SIGNOFF PASS; flat hold -2.0 ps open
     - +43.5
     - 0
     - +3.8 (FF)
     - 2,674
     - 0
     - 0
     - 54,876.9 die
     - release_1_3.rst
   * - 75b53d2
     - top_b0
     - clean make signoff, metal patch on release 1.2, SIGNOFF PASS (top_b0 and top_b0_metal)
     - +25.7
     - 0
     - +1.9 (FF)
     - 2,702
     - 0
     - 0
     - 49,385.8 die
     - release_1_3.rst
   * - 04185e1
     - top
     - clean make signoff, metal patch with scan input 19's delay, SIGNOFF PASS, every own check passed
     - +43.5
     - 0
     - +3.8 (FF)
     - 2,674
     - 0
     - 0
     - 54,876.9 die
     - release_1_3.rst
   * - 04185e1
     - top_b0
     - clean make signoff, the same patch, SIGNOFF PASS (top_b0 and top_b0_metal), every own check passed
     - +26.3
     - 0
     - +1.8 (FF)
     - 2,702
     - 0
     - 0
     - 49,385.8 die
     - release_1_3.rst
   * - 04185e1 layouts, timed at 4d9180d
     - lane
     - release 1.3's routed lane timed at 0.8333 ns, slack check only
     - -31.4
     - -2,239.8
     - +6.3 (FF)
     - 1,215
     - 0
     - 0
     - 7,850.8 die
     - grade_1200.rst
   * - 04185e1 layouts, timed at 4d9180d
     - top
     - release 1.3's routed A0 timed at 0.8333 ns, slack check only
     - -12.0
     - -12.5
     - +3.8 (FF)
     - 2,674
     - 0
     - 0
     - 54,876.9 die
     - grade_1200.rst
   * - b565cad
     - lane
     - global route at 0.8333 ns, width from the utilization (69.120 um)
     - +11.4 (global route)
     - 0
     - +3.6 (FF, global route)
     - not counted
     - 0
     - not routed
     - 7,950.2 die
     - layout_1200.rst
   * - f504d7d
     - lane
     - detailed route, width held at 68.256 um
     - +13.6
     - 0
     - +6.2 (FF)
     - 1,069
     - 0
     - 0
     - 7,850.8 die, 54.0% placed
     - layout_1200.rst
   * - a2318ba
     - distributor
     - global route, scan enable at its func budget, floor missed
     - -10.3
     - -20.9
     - +1.5 (FF)
     - not counted
     - 0
     - not routed
     - 5,700.0 die
     - layout_1200.rst
   * - 465921e
     - distributor
     - global route, bands of eight rows, scan enable at 450 ps
     - +25.6
     - 0
     - +4.7 (FF)
     - 1,894
     - 0
     - not routed
     - 5,700.0 die, 51.2% placed
     - layout_1200.rst
   * - 465921e
     - distributor
     - detailed route, scan enable with no setup budget in the layout
     - +52.5
     - 0
     - +7.0 (FF)
     - 2,016
     - 0
     - 0
     - 5,700.0 die, 50.1% placed
     - layout_1200.rst
   * - f076dcf
     - lane
     - detailed route, scan enable with no setup budget in the layout
     - +20.4
     - 0
     - +6.1 (FF)
     - 1,133
     - 0
     - 0
     - 7,850.8 die, 53.8% placed
     - layout_1200.rst
   * - f076dcf
     - top
     - global route, scan enable and test mode at 200 ps, floor missed
     - -46.1
     - -197.6
     - -28.9 (FF, global route)
     - not counted
     - 0
     - not routed
     - 54,876.9 die
     - layout_1200.rst
   * - 29c6678
     - top
     - detailed route, scan enable and test mode with no setup budget
     - +12.7
     - 0
     - +5.2 (FF)
     - 2,415
     - 0
     - 0
     - 54,876.9 die
     - layout_1200.rst
   * - 575e200, distributor margin of -14 ps
     - top
     - detailed route on the widened distributor margin, taken back
     - +12.0
     - 0
     - +5.2 (FF); flat -16.0
     - 4,128
     - 0
     - 0
     - 54,876.9 die
     - layout_1200.rst
   * - 492b7e5
     - top
     - detailed route with the FFT inputs' hold repair on the routed top
     - +12.7
     - 0
     - +5.2 (FF); flat +5.2 on the flow's wires
     - 3,647
     - 0
     - 0
     - 54,876.9 die
     - layout_1200.rst
   * - 492b7e5
     - top_b0
     - outline shrink of that top
     - +13.0
     - 0
     - +5.1 (FF); flat +4.9 on the flow's wires
     - 3,681
     - 0
     - 0
     - 49,385.8 die
     - layout_1200.rst
   * - 492b7e5
     - lane
     - clean make signoff, SIGNOFF PASS at 1.125 GHz, OPEN at 1.2 GHz on the bench's timing run
     - +80.9; +25.4 at 1.2 GHz
     - 0
     - +6.1 (FF)
     - 1,133
     - 0
     - 0
     - 7,850.8 die, 53.8% placed
     - release_2_0.rst
   * - 492b7e5
     - distributor
     - clean make signoff, the same verdicts
     - +73.3; +55.8 at 1.2 GHz
     - 0
     - +3.9 (FF)
     - 2,016
     - 0
     - 0
     - 5,700.0 die, 50.1% placed
     - release_2_0.rst
   * - 492b7e5
     - top
     - clean make signoff, the same verdicts, every own check passed
     - +50.2; +21.0 at 1.2 GHz
     - 0
     - +2.9 (FF)
     - 3,647
     - 0
     - 0
     - 54,876.9 die
     - release_2_0.rst
   * - 492b7e5
     - top_b0
     - clean make signoff, the same verdicts, every own check passed
     - +54.5; +20.4 at 1.2 GHz
     - 0
     - +1.6 (FF)
     - 3,681
     - 0
     - 0
     - 49,385.8 die
     - release_2_0.rst
   * - d477000
     - lane
     - clean make signoff of release 2.1 with the aimed testbench, SIGNOFF PASS and release bars at both grades, layout byte for byte release 2.0's
     - +80.9; +25.4 at 1.2 GHz
     - 0
     - +6.1 (FF)
     - 1,133
     - 0
     - 0
     - 7,850.8 die, 53.8% placed
     - release_2_1.rst
   * - d477000
     - distributor
     - the same run and verdicts
     - +73.3; +55.8 at 1.2 GHz
     - 0
     - +3.9 (FF)
     - 2,016
     - 0
     - 0
     - 5,700.0 die, 50.1% placed
     - release_2_1.rst
   * - d477000
     - top
     - the same run and verdicts, every own check passed
     - +50.2; +21.0 at 1.2 GHz
     - 0
     - +2.9 (FF)
     - 3,647
     - 0
     - 0
     - 54,876.9 die
     - release_2_1.rst
   * - d477000
     - top_b0
     - the same run and verdicts, every own check passed
     - +54.5; +20.4 at 1.2 GHz
     - 0
     - +1.6 (FF)
     - 3,681
     - 0
     - 0
     - 49,385.8 die
     - release_2_1.rst
   * - 1023884
     - lane
     - clean make signoff of release 2.1 again, with the hand-off's manifest; verdicts, figures and layout the same as at d477000
     - +80.9; +25.4 at 1.2 GHz
     - 0
     - +6.1 (FF)
     - 1,133
     - 0
     - 0
     - 7,850.8 die, 53.8% placed
     - release_2_1.rst
   * - 1023884
     - distributor
     - the same run and verdicts
     - +73.3; +55.8 at 1.2 GHz
     - 0
     - +3.9 (FF)
     - 2,016
     - 0
     - 0
     - 5,700.0 die, 50.1% placed
     - release_2_1.rst
   * - 1023884
     - top
     - the same run and verdicts, every own check passed, and the manifest in the hand-off
     - +50.2; +21.0 at 1.2 GHz
     - 0
     - +2.9 (FF)
     - 3,647
     - 0
     - 0
     - 54,876.9 die
     - release_2_1.rst
   * - 1023884
     - top_b0
     - the same run and verdicts, every own check passed, and the manifest in the hand-off
     - +54.5; +20.4 at 1.2 GHz
     - 0
     - +1.6 (FF)
     - 3,681
     - 0
     - 0
     - 49,385.8 die
     - release_2_1.rst
