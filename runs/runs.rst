Runs
====

Each row is a run that reached the stage named. Slack is at the slow corner,
in ps, with the specification's uncertainty and derates. A dash is a figure
the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-b12
     - fa8a299
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,437
     - 001
   * - synth-b8
     - fa8a299
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67,567
     - 001
   * - gpl-b12
     - fa8a299 and edits
     - global placement
     - -1,472
     - -12,289,792
     - n/a
     - n/a
     - n/a
     - 83,898
     - 002
   * - gpl-b8
     - 246129e
     - global placement
     - -1,327
     - -10,960,834
     - n/a
     - n/a
     - n/a
     - 72,091
     - 003
   * - gpl-96b2a84
     - 96b2a84
     - global placement
     - -2,005
     - -20,844,574
     - n/a
     - n/a
     - n/a
     - 80,694
     - 004
   * - place-b12
     - fa8a299 and edits
     - detailed placement after repair
     - -728
     - -8,261,769
     - n/a
     - n/a
     - n/a
     - n/a
     - 006
   * - synth-57ea2ac
     - 57ea2ac
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,584
     - 007, 008
   * - place-57ea2ac
     - 57ea2ac
     - detailed placement after repair
     - -375
     - -1,542,282
     - n/a
     - n/a
     - n/a
     - 68,329
     - 008
   * - place-a09cdad
     - a09cdad
     - detailed placement after repair
     - -377
     - -1,344,098
     - n/a
     - n/a
     - n/a
     - 68,446
     - 008
   * - place-a09cdad-tdp
     - a09cdad, flow of run 010
     - detailed placement after repair, timing-driven
     - -354 (-0.9 in the function, rst_n aside)
     - -3,223
     - n/a
     - n/a
     - n/a
     - 66,756
     - 010
   * - cts-a09cdad
     - a09cdad, scripts of c4af7be
     - clock tree and repair
     - -393
     - -1,893,074
     - -157.5
     - n/a
     - n/a
     - n/a
     - 011
   * - grt-a09cdad
     - a09cdad, scripts of c4af7be
     - global route
     - -598
     - -2,761,687
     - -150.1
     - 0
     - n/a
     - 72,185
     - 011
   * - synth-frozen
     - 7ac681c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 012
   * - place-frozen
     - 7ac681c
     - detailed placement after repair, timing-driven
     - +1.4
     - 0
     - n/a
     - n/a
     - n/a
     - 66,691
     - 012
   * - grt-frozen-tree
     - 7ac681c
     - global route of the tree, before repair
     - -178
     - -181,245
     - -168.3
     - 0
     - n/a
     - n/a
     - 012
   * - gpl-rtl-check
     - 0cf33a4
     - global placement, wirelength-driven, no repair
     - -9,791
     - -42,337,175
     - n/a
     - n/a
     - n/a
     - 64,795
     - 014
   * - cts-frozen-balanced
     - 7ac681c, flow 2f7e6a1
     - clock trees with the early branches delayed, setup repair, no hold repair
     - -97.1
     - -4,625
     - -81.1
     - n/a
     - n/a
     - 69,189
     - 013
   * - grt-frozen-balanced
     - 7ac681c, flow 2f7e6a1
     - global route
     - -98.4
     - -30,581
     - -84.0
     - 0
     - n/a
     - 69,189
     - 013
   * - route-frozen-balanced
     - 7ac681c, flow 2f7e6a1
     - detailed route, two rounds (``ROUTE_ITERATIONS=1``)
     - n/a
     - n/a
     - n/a
     - 0
     - 17,358
     - 69,189
     - 013
   * - final-frozen-balanced
     - 7ac681c, flow 2f7e6a1
     - final database, extracted, GDS
     - -103.3
     - -19,770
     - -77.2
     - 0
     - 17,358
     - 69,189
     - 013
   * - synth-015
     - c46c3a6
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,961
     - 015
   * - place-015
     - c46c3a6
     - detailed placement after repair, timing-driven
     - +1.2
     - 0
     - n/a
     - n/a
     - n/a
     - 66,765
     - 015
   * - cts-015
     - c46c3a6
     - trees, balancing, setup and hold repair
     - -73.0
     - -11,208
     - -98.1
     - n/a
     - n/a
     - 70,627
     - 015
   * - grt-015
     - c46c3a6
     - global route
     - -150.6
     - -88,798
     - -147.8
     - 0
     - n/a
     - 70,627
     - 015
   * - route-015
     - c46c3a6
     - detailed route, two rounds (``ROUTE_ITERATIONS=1``)
     - n/a
     - n/a
     - n/a
     - 0
     - 18,483
     - 70,627
     - 015
   * - final-015
     - 3c8925e
     - final database, extracted, GDS
     - -122.2
     - -50,687
     - -113.3
     - 0
     - 18,483
     - 70,627
     - 015
   * - grid-016
     - c121262
     - new grid on run 015's final database, ``ir`` only (VDD 1.96%, VSS 1.38%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,627
     - 016
   * - views-017
     - cf5a2f0
     - hand-off views of run 015 and their read-back, no difference
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,627
     - 017
   * - place-018
     - d81fd70
     - placement with the new grid and clock pins
     - +0.8
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 018
   * - cts-018
     - 3d22c17
     - rebuilt clock tree and setup repair (``4_2_cts_setup.odb``)
     - -58.9
     - -9,574
     - n/a
     - n/a
     - n/a
     - n/a
     - 018
   * - grt-018
     - 3d22c17
     - global route with repair on its parasitics
     - -50.0
     - -62
     - -39.2
     - 0
     - n/a
     - n/a
     - 018
   * - route-018
     - 4a6d912
     - detailed route, converged in 5 rounds
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 69,910
     - 018
   * - eco-018
     - b312da3
     - post-route ECO on extracted parasitics, route stalled (not used)
     - -47.3
     - -52
     - -37.3
     - 0
     - 1,164
     - n/a
     - 018
   * - final-018
     - 4f32a24
     - final database from the route, extracted, GDS; sign-off run
     - -49.8
     - -186
     - -36.3
     - 0
     - 0
     - 69,910
     - 018
   * - cts-019
     - f105cb4
     - trees, balancing, setup and hold repair (our check on ``4_1_cts_tree.odb`` passes)
     - -61.3
     - -13,513
     - -38.4
     - n/a
     - n/a
     - 70,085
     - 019
   * - eco-020
     - f07ef0a
     - post-route ECO on run 018's route, every wire drawn again from the guides
     - -47.9
     - -479
     - -36.7
     - 0
     - 0
     - n/a
     - 020
   * - final-020
     - f07ef0a
     - final database from the ECO, extracted, GDS; sign-off run
     - -50.3
     - -582
     - -36.6
     - 0
     - 0
     - 69,964
     - 020
   * - grt-021
     - ce6aa8e
     - run 018's placement, reworked tree, global route and repair
     - -55.1
     - -82
     - -42.3
     - 0
     - n/a
     - 70,254
     - 021
   * - route-021
     - 9e1ce22
     - detailed route of the reworked tree, alone on 12 threads
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 70,254
     - 021
   * - eco-021
     - 9e1ce22
     - post-route ECO with setup and slew margins, every wire drawn again
     - -59.3
     - -68
     - -33.3
     - 0
     - 0
     - n/a
     - 021
   * - final-021
     - 9e1ce22
     - final database from the ECO, extracted, GDS; sign-off run
     - -58.7
     - -67
     - -35.3
     - 0
     - 0
     - 70,336
     - 021
   * - grt-022
     - 9e1ce22
     - clean checkout, synthesis to global route, identical to run 021
     - -55.1
     - -82
     - -42.3
     - 0
     - n/a
     - 70,254
     - 022
   * - eco-vt-023
     - c173294
     - threshold swap of 6 cells on run 021's ECO database, no wire changed
     - -59.3
     - -59.3
     - -33.3
     - 0
     - 0
     - n/a
     - 023
   * - final-023
     - c173294
     - final database from the swap, extracted, GDS; release sign-off run
     - -58.7
     - -58.7
     - -35.3
     - 0
     - 0
     - 70,336
     - 023
   * - route-022
     - 9e1ce22
     - clean checkout, detailed route alone on 12 threads, identical to run 021
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 70,254
     - 022
   * - final-022
     - 0cd85d3
     - clean checkout, ECO route, swap and final stage, identical to run 023
     - -59.3
     - -59.3
     - -33.3
     - 0
     - 0
     - 70,336
     - 022
   * - signoff-022
     - 0cd85d3
     - clean checkout, make signoff: SIGNOFF OPEN (slack: rst_n), recorded in signoff.csv
     - -58.7
     - -58.7
     - -35.3
     - 0
     - 0
     - 70,336
     - 022
   * - signoff-022-v1.0
     - ef6d92c
     - clean checkout of the tag v1.0, make signoff end to end: SIGNOFF OPEN (slack: rst_n), record equal, every own step passes
     - -58.7
     - -58.7
     - -35.3
     - 0
     - 0
     - 70,336
     - 022
   * - gr-024
     - 1610bd8
     - clean clone, rst_n at 500 ps, pinned threads: global route and repair
     - -13.5
     - -272
     - +4.5 (FF)
     - 0
     - n/a
     - 70,226
     - 024
   * - eco-024
     - 1610bd8
     - detailed route (0 violations in 7 rounds), ECO repair and route (0 violations)
     - -18.7
     - -212
     - +2.2 (FF)
     - 0
     - 0
     - n/a
     - 024
   * - final-024
     - 1b1870a
     - threshold swap (51 cells) and final stage; two egress endpoints behind m_axis_tready miss
     - -12.3
     - -23.5
     - +2.2 (FF)
     - 0
     - 0
     - 70,548
     - 024
   * - synth-025-hints
     - 3dd7587
     - synthesis of release 1.2's lookup, gather and insert mends
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,911
     - 025
   * - synth-025
     - df84a33
     - synthesis with the link memory's schedule and the crossbar's parking places (208,207 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 65,731
     - 025
   * - gpl-025-ci
     - df84a33
     - CI rehearsal, global placement without timing: placed 55.4% of the core
     - -10,789
     - -57,289,453
     - n/a
     - n/a
     - n/a
     - 71,277
     - 025
   * - cts-026
     - 2698c75
     - trial layout of release 1.2: placement, clock trees and their repair
     - -35.6
     - -3,625
     - +1.1
     - n/a
     - n/a
     - n/a
     - 026
   * - gr-026
     - 2698c75
     - global route, setup and hold repair (-20.7 ps on 56 endpoints before the hold repair)
     - -136.6
     - -710
     - +6.2
     - 0
     - n/a
     - n/a
     - 026
   * - synth-028
     - b0a42ed
     - release 1.2's layout from synthesis (212,789 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,383
     - 028
   * - cts-028
     - b0a42ed
     - placement, clock trees and their repair
     - -51.5
     - -11,781
     - +6.0
     - n/a
     - n/a
     - n/a
     - 028
   * - gr-028
     - b0a42ed
     - global route, setup, hold and a second setup repair (flow at ca50452)
     - -35.8
     - -396
     - -7.3
     - 0
     - n/a
     - 78,909
     - 028
   * - route-028
     - b0a42ed
     - detailed route, extracted for the ECO
     - -44.9
     - -3,322
     - -13.6
     - n/a
     - 0
     - 78,909
     - 028
   * - eco-028
     - b0a42ed
     - ECO repair and route from the guides, then threshold swap (92 cells)
     - -17.2
     - n/a
     - -14.6
     - n/a
     - 0
     - n/a
     - 028
   * - final-028
     - b0a42ed
     - final stage, own extraction (146 slew misses)
     - -40.5
     - n/a
     - +2.6
     - n/a
     - n/a
     - n/a
     - 028
   * - synth-030
     - c4ae071
     - release 1.2 after its last three mends, from synthesis (221,041 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 67,726
     - 030
   * - cts-030
     - c4ae071
     - placement, clock trees and their repair
     - -46.0
     - -16,573
     - -0.2
     - n/a
     - n/a
     - 80,274
     - 030
   * - gr-030
     - c4ae071
     - global route, setup, hold and a second setup repair
     - -1.5
     - -2
     - +7.0
     - 0
     - n/a
     - 80,630
     - 030
   * - route-030
     - c4ae071
     - detailed route, extracted for the ECO
     - -77.9
     - n/a
     - -7.3
     - n/a
     - 0
     - 80,630
     - 030
   * - eco-030
     - c4ae071
     - ECO buffers and sizing, every net routed again from its guides
     - -132.1
     - n/a
     - -9.6
     - n/a
     - 0
     - n/a
     - 030
   * - final-030
     - c4ae071
     - threshold swap (221 cells to SLVT) and the final stage
     - -38.2
     - -122
     - -9.6
     - n/a
     - 0
     - 80,806
     - 030
   * - place-031
     - 210f452
     - placement after repair
     - -3.9
     - -21
     - n/a
     - n/a
     - n/a
     - 76,331
     - 031
   * - cts-031
     - 210f452
     - clock tree and hold repair
     - -82.9
     - -13,516
     - -0.5
     - n/a
     - n/a
     - 80,108
     - 031
   * - gr-031
     - 210f452
     - global route before repair, then stopped
     - -437.9
     - -114,864
     - n/a
     - n/a
     - n/a
     - n/a
     - 031
   * - place-034
     - ac140a9
     - placement after repair
     - -3.9
     - -21
     - n/a
     - n/a
     - n/a
     - 76,331
     - 034
   * - cts-034
     - ac140a9
     - clock tree and hold repair
     - -82.9
     - -13,516
     - -0.5
     - n/a
     - n/a
     - 80,987
     - 034
   * - floorplan-033
     - 47e4355
     - floorplan of the search-rate mend, stopped in global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 75,231
     - 033
   * - synth-035
     - a4a3a10
     - synthesis with the kit's small-drive cells (228,243 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,570
     - 035
   * - place-035
     - a4a3a10
     - placement after repair
     - -34.1
     - -16,787
     - n/a
     - n/a
     - n/a
     - 73,937
     - 035
   * - cts-035
     - a4a3a10
     - clock tree, slew repair and setup repair, then stopped
     - -83.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 035
   * - synth-038
     - bbaddb0
     - release 1.2 with the mends of rows P5 to P7, from synthesis (230,381 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,883
     - 038
   * - place-038
     - bbaddb0
     - placement after repair
     - -13.7
     - -234
     - n/a
     - n/a
     - n/a
     - 74,261
     - 038
