Runs
====

Each row is one flow run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the locked uncertainty, with estimated
parasitics, and with ideal clocks up to placement. Hold after the clock tree
is the worse of the slow and fast corners. Hold is negative at the lane
before the clock tree because the SRAM input pins wait for their clock advance.
Overflow counts come from global routing, DRC counts from the detailed
router's own check and, where a sign-off run was made, the kit's deck.
From run L8 on, timing is sign-off's own where a sign-off run was made.
Cells count the placed standard cells, and cell area is OpenROAD's design area
less the SRAMs or lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - L1
     - lane, ``STAGE_LINES`` 4, first RTL
     - placement
     - +0.311
     - 0
     - -0.538
     - not routed
     - not routed
     - 17,716
     - 398,446
     - ``lane_first.rst``
   * - L2
     - lane, ``STAGE_LINES`` 4
     - placement
     - -0.037
     - -0.163
     - -0.574
     - not routed
     - not routed
     - 17,278
     - 397,319
     - ``lane_stage_lines.rst``, ``lane_id_path.rst``
   * - L3
     - lane, ``STAGE_LINES`` 3
     - placement
     - +0.063
     - 0
     - -0.678
     - not routed
     - not routed
     - 14,830
     - 347,423
     - ``lane_stage_lines.rst``
   * - L4
     - lane, ``STAGE_LINES`` 2
     - placement
     - +0.084
     - 0
     - -0.616
     - not routed
     - not routed
     - 13,073
     - 302,458
     - ``lane_stage_lines.rst``
   * - T1
     - top, first RTL
     - placement
     - -0.043
     - -0.068
     - +0.313
     - not routed
     - not routed
     - 11,852
     - 222,268
     - ``top_tracker_delay.rst``
   * - T2
     - top, distance registered
     - placement
     - +0.027
     - 0
     - +0.311
     - not routed
     - not routed
     - 12,739
     - 232,674
     - ``top_tracker_delay.rst``
   * - L5
     - lane, ``STAGE_LINES`` 3, lane number registered, SRAMs on in scan
       capture
     - placement
     - +1.053
     - 0
     - -0.665
     - not routed
     - not routed
     - 15,052
     - 349,805
     - ``lane_stage_lines.rst``
   * - T3
     - top on L5's views
     - placement
     - +0.045
     - 0
     - +0.317
     - not routed
     - not routed
     - 12,100
     - 224,419
     - ``lane_stage_lines.rst``
   * - L6
     - lane on L5, clock tree, repair at slow and fast
     - clock tree
     - +0.804
     - 0
     - +0.047 (fast)
     - not routed
     - not routed
     - L5 plus the tree
     - not read
     - ``lane_cts_groute.rst``
   * - L7
     - lane on L6
     - global route
     - +0.387
     - 0
     - +0.058 (fast)
     - 0
     - not routed
     - L6 plus 182 delay cells
     - not read
     - ``lane_cts_groute.rst``

   * - L8
     - lane on L7 with stitched chains, detailed route, GDS
     - sign-off
     - -0.043
     - -0.043
     - met
     - 0
     - 0
     - 16,373 placed
     - not read
     - ``lane_route.rst``
   * - L9
     - lane, repair at 0.6 ns slew, buffered scan outputs
     - detailed route
     - not signed off
     - not signed off
     - -0.058 (fast, flow)
     - 0
     - 0
     - 16,343 placed (52.96%)
     - 368,069 placed
     - ``lane_route.rst``
   * - L10
     - lane sized for 52%, 1,715.52 x 1,088.64 um
     - sign-off
     - -0.038
     - -0.038
     - +0.110 (fast)
     - 0
     - 9,834 Min_Area (patches lost), then 0
     - 16,373 placed
     - 368,731 placed
     - ``lane_route.rst``
   * - L11
     - lane with SPEF timing in the flow, split tree buffers, slew repair at
       global route
     - sign-off
     - +0.223
     - 0
     - +0.112
     - 0
     - 0 (kit deck)
     - 19,134 routed
     - 462,685 routed
     - ``lane_route.rst``
   * - T4 to T8
     - top clock tree trials
     - clock tree
     - +0.107 (T8)
     - 0 (T8)
     - +0.031 (T8, fast)
     - not routed
     - not routed
     - not read
     - not read
     - ``top_clock_tree.rst``
   * - T9
     - top on L10's views
     - global route
     - -0.597
     - -7.088
     - -0.392
     - 14
     - not routed
     - 12,492 placed
     - 228,008 placed
     - ``top_route.rst``
   * - T10
     - top on L10's views, Metal2 and Metal3 derated less
     - detailed route, stopped
     - -0.683 (global route)
     - -10.438 (global route)
     - -0.263 (fast, global route)
     - 0
     - 508 markers after 13 iterations
     - not read
     - not read
     - ``top_route.rst``
   * - T11
     - top on L11's views, no diodes at lane inputs
     - sign-off
     - -0.332
     - -1.184
     - -0.039 (fast)
     - 0
     - 0 (router); kit deck 276 (NW.b1, NBL.c, NBL.d)
     - not read
     - not read
     - ``top_route.rst``, ``top_repair.rst``
   * - L12
     - lane rebuilt from a clean checkout (0d145ec), same layout as L11
     - sign-off
     - +0.223
     - 0
     - +0.112
     - 0
     - 0 (kit deck)
     - 19,134 routed
     - 462,685 routed
     - ``lane_rtl_check.rst``
   * - T12
     - top from a clean checkout (0d145ec), flow of trial f
     - detailed route, stopped
     - -0.397 (global route)
     - -7.191 (global route)
     - -0.003 (fast, global route)
     - 0
     - 3 markers, stopped in iteration 43
     - not read
     - not read
     - ``top_repair.rst``
   * - T13
     - top from a clean checkout (0c65e41), flow of trial i, on L12
     - detailed route, stopped
     - -0.090 (global route, before hold repair)
     - -0.090 (global route)
     - +0.040 (fast, global route)
     - 0
     - 176 markers after 15 iterations
     - not read
     - not read
     - ``top_repair.rst``
   * - T14
     - top from a clean checkout (cb3d0dd), rows 4.8 um from the lanes, on L12
     - detailed route, stopped
     - -0.295 (global route, after hold repair)
     - -1.135 (global route)
     - +0.081 (fast, global route)
     - 0
     - 878 markers after 6 iterations
     - not read
     - not read
     - ``top_repair.rst``
   * - e10 to e12
     - top experiments on T14's placement: AXI gate by crossing slack (e10), tree balanced with the lanes' insertion delay (e12)
     - global route
     - met (e10, slow session after hold repair)
     - not read
     - +0.075 (e10, fast), 1,514 delay cells; e12 1,091
     - 0
     - not routed
     - not read
     - not read
     - ``top_repair.rst``
   * - T15
     - top from the floorplan (dd8013b): sparser fence, clock gates and lane clock pins moved up the tree through their own buffers, on L12
     - sign-off; checks on the netlist stopped
     - +0.324
     - 0
     - -0.532 (scan, output hold, slow); -0.162 (fast, func)
     - 0
     - 0 (router); kit deck clean
     - 23,145 routed, 269 delay cells
     - 361,659 routed
     - ``top_repair.rst``
   * - T16, T17
     - top with nets named apart from their buffers (T16, 2040f5b), stage inputs timed against stage_clk (T17, 53e6bf7)
     - stopped (global route, detailed route)
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - not read
     - ``top_repair.rst``
   * - T18
     - top with scan-mode hold repair, AXI crossing hold margin and the rasterizer gate moved (2747e76)
     - sign-off timing only
     - -0.240
     - not read
     - -0.703 (func, output hold, slow)
     - 0
     - 0 (router)
     - not read
     - not read
     - ``top_repair.rst``
   * - T19
     - top from placement with the lane scan_out buffers renamed (8ef965a), T18's hold stage
     - sign-off, stopped in its DRC deck
     - -0.224
     - not read
     - -0.353 (func, output hold, slow)
     - 0
     - 0 (router)
     - not read
     - not read
     - ``top_repair.rst``
   * - T20
     - T19's placement, hold stage back to the functional session (36ccac3)
     - stopped at hold repair
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - not read
     - ``top_repair.rst``
   * - T21
     - T19's placement, the rasterizer gate's clone moved too (1575daf), on L12
     - sign-off
     - +0.282
     - 0
     - -0.613 (scan, output hold, slow); -0.204 (fast, func)
     - 0
     - 0 (router); kit deck clean
     - 23,037 routed, 153 delay cells
     - 359,884 routed
     - ``top_repair.rst``
   * - T22
     - T21's routed database, hold ECO with 0.06 ns (5d72e9f)
     - sign-off (timing only)
     - +0.293
     - 0
     - -0.006 (scan, fast, ``scan_in[11]`` to ``u_lane2/scan_in[3]``)
     - 0
     - 0 (router)
     - 303 ECO delay cells
     - not read
     - ``top_eco.rst``
   * - T23
     - T21's routed database, hold ECO with 0.1 ns, one round (d925ac6)
     - sign-off
     - +0.284
     - 0
     - +0.015 (func, fast, output hold)
     - 0
     - 0 (router)
     - 322 ECO delay cells
     - not read
     - ``top_eco.rst``
   * - L13
     - lane rebuilt from a clean checkout (e29f4bb), byte for byte L12's database, signed off with the lane testbench (29882ef)
     - sign-off, SIGNOFF PASS
     - +0.223
     - 0
     - +0.112
     - 0
     - 0 (kit deck)
     - 19,134 routed
     - 462,685 routed
     - ``top_eco.rst``
   * - T24
     - top from a clean checkout (42a1a23) on L13, hold ECO in two rounds
     - sign-off, SIGNOFF OPEN (mutants)
     - +0.280
     - 0
     - +0.015 (func, fast, output hold)
     - 0
     - 0 (router); kit deck clean
     - 362 ECO delay cells
     - 368,833 routed
     - ``top_eco.rst``
   * - L14
     - lane of L13 (database unchanged), signed off with the lane testbench as the design bench and the new top testbench as extra bench (d1a3878, ``--record``)
     - sign-off, SIGNOFF PASS
     - +0.223
     - 0
     - +0.112
     - 0
     - 0 (kit deck)
     - 19,134 routed
     - 462,685 routed
     - ``lane_mutants.rst``
   * - T27
     - top on the RTL of 236244d with the balanced tree (B2), rows 4.8 um from the notch, L13's views; hold and setup ECO on nominal wires
     - sign-off, SIGNOFF FAIL (slack, structure, levels read against L13's report)
     - -0.318 (sign-off, ``il_data`` into ``u_lane3``)
     - not read
     - +0.082
     - 0
     - 0 (router); kit deck clean
     - 11,664 synthesized
     - not read
     - ``top_t27_t28.rst``
   * - T28
     - T27's routed top, ECO again with sign-off's capacitance scaling and the lane inputs on their budget (c2aef9a), on L14
     - sign-off, SIGNOFF OPEN (mutants); flat timing passes
     - +0.157
     - 0
     - +0.097
     - 0
     - 0 (router); kit deck clean
     - 286 ECO delay cells, 561 cells changed by setup repair
     - 393,641 routed
     - ``top_t27_t28.rst``
   * - L15
     - lane from a clean checkout of 5e2fb46 by ``make signoff`` (8 threads, ``--record``); database and GDS byte for byte L14's
     - sign-off, SIGNOFF PASS
     - +0.223
     - 0
     - +0.112
     - 0
     - 0 (kit deck)
     - 19,134 routed
     - 462,685 routed
     - ``clean_rebuild.rst``
   * - T29
     - top of the same run on L15; database and GDS byte for byte T28's; own checks pass but the clock arrival window (1.061 ns)
     - sign-off, SIGNOFF OPEN (mutants)
     - +0.157
     - 0
     - +0.097
     - 0
     - 0 (router); kit deck clean
     - 286 ECO delay cells, 561 cells changed by setup repair
     - 393,641 routed
     - ``clean_rebuild.rst``
   * - LT1 to LT9
     - lane tree trials on L14's placement, 4 threads: the built tree balanced on placed wires and again on global routes; LT9 kept (register spread 0.152 ns at the tree stage, 0.203 ns at global route, L14 0.310 and 0.400)
     - global route
     - +0.399 (LT9, after repair)
     - 0
     - +0.136 (LT9, fast)
     - 0
     - not routed
     - not read
     - not read
     - ``lane_tree.rst``
   * - L16
     - lane from a clean checkout of a8d1732 with LT9's balance and the top's B3 and B5 (8 threads); each delay buffer of the balance shared its output net's name
     - sign-off, SIGNOFF FAIL (parasitics, netlist read)
     - +0.438 (route, flow's own)
     - 0
     - +0.097 (route, flow's own)
     - 0
     - 0 (router)
     - not read
     - not read
     - ``clean_rebuild.rst``
   * - L17
     - lane from a clean checkout of 6373179 by ``make signoff`` (8 threads, ``--record``), the balance's nets named apart; also ``signoff run --release``, SIGNOFF PASS (29 passed)
     - sign-off, SIGNOFF PASS
     - +0.017
     - 0
     - +0.099
     - 0
     - 0 (kit deck)
     - not read
     - 464,924 routed
     - ``clean_rebuild.rst``
   * - T30
     - top of the same run on L17: B3's tree on the lanes' measured mean, the reset synchronizer moved (B5); also ``signoff run --release``, SIGNOFF FAIL (mutants); own checks pass but the clock arrival window (0.709 ns)
     - sign-off, SIGNOFF OPEN (mutants)
     - +0.174
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 233 hold delay cells in all stages
     - 390,490 routed
     - ``clean_rebuild.rst``
   * - E1
     - lane ECO trial on a copy of L17's routed database: timed with sign-off's capacitance scaling, setup and hold repaired, 6 cells changed, their nets routed again incrementally
     - ECO, flow's own timing
     - +0.237
     - 0
     - +0.117
     - 0
     - 0 (router)
     - not read
     - not read
     - ``routed_timing.rst``
   * - L18
     - lane from a clean clone of df5e0f6 by ``make signoff`` (8 threads), every stage timed with the corner's capacitance; ECO changed no cell; stopped during the top's tree stage
     - sign-off, SIGNOFF FAIL (clocks: 248 ps clock slew at the typical corner)
     - +0.249
     - 0
     - +0.123
     - 0
     - 0 (kit deck)
     - not read
     - not read
     - ``routed_timing.rst``
   * - L19
     - release 1.0: lane from a clean clone of 725aeec beside the locked limits, by ``make signoff`` (8 threads, ``--record``); no load on clock gate outputs; ECO sized 1 cell; also ``signoff run --release``
     - sign-off, SIGNOFF PASS (lock included)
     - +0.339
     - 0
     - +0.101
     - 0
     - 0 (kit deck)
     - 16,494 placed
     - 467,449 routed
     - ``release.rst``
   * - T31
     - release 1.0: top of the same run on L19; also ``signoff run --release``, SIGNOFF FAIL (mutants); own checks pass but the clock arrival window (0.850 ns)
     - sign-off, SIGNOFF OPEN (mutants)
     - +0.416
     - 0
     - +0.091
     - 0
     - 0 (router); kit deck clean
     - 239 delay cells in the routed top
     - 409,419 routed
     - ``release.rst``
   * - E2
     - release 1.1 ECO, first run on T31's database: 33 gates, 2 registers, 2 port buffers and 6 delay cells placed, 2 tie cells removed; the patch's nets were made in one session and routed in another
     - sign-off stopped: routing, parasitics and LVS failed on 41 unrouted nets
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 43 added, 2 removed
     - not read
     - ``eco1.rst``
   * - E3
     - release 1.1 ECO with the edits and the incremental route in one session: 41 cells added, 2 removed, 58 nets routed again
     - sign-off, SIGNOFF FAIL on record alone (no row for pds_top_eco1 in signoff.csv yet), open: mutants; 30 passed
     - +0.416
     - 0
     - +0.091
     - 0
     - 0 (router); kit deck clean
     - 41 added, 2 removed
     - not read
     - ``eco1.rst``
   * - E4
     - release 1.1: the ECO of the release 1.1 run on T31, rebuilt byte for byte in the same run; database byte for byte E3's; also ``signoff run --release``, SIGNOFF FAIL on the mutants alone, 31 passed
     - sign-off, SIGNOFF OPEN (mutants), 30 passed
     - +0.416
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 41 added, 2 removed
     - 409,862 routed
     - ``release_1_1.rst``
   * - 1.2 lane
     - release 1.2: the spare lane of the release 1.2 run from a clean clone of 0a00cdf, byte for byte S1's; views compared at equal external load too; also ``signoff run --release``, SIGNOFF PASS, 31 passed
     - sign-off, SIGNOFF PASS, 30 passed
     - +0.339
     - 0
     - +0.101
     - 0
     - 0 (router); kit deck clean
     - 352 added
     - not read
     - ``release_1_2.rst``
   * - 1.2 top
     - release 1.2: the spare top of the same run, byte for byte S1's; also ``signoff run --release``, SIGNOFF FAIL on the mutants alone, 31 passed
     - sign-off, SIGNOFF OPEN (mutants), 30 passed
     - +0.413
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 528 added
     - not read
     - ``release_1_2.rst``
   * - 1.3 top
     - release 1.3: the repaired top of the release 1.3 run from a clean clone of 110bede, byte for byte J1's; also ``signoff run --release``, SIGNOFF FAIL on the mutants alone, 31 passed
     - sign-off, SIGNOFF OPEN (mutants), 30 passed
     - +0.413
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 0 added, moved, removed or resized
     - not read
     - ``release_1_3.rst``
   * - 1.4 top
     - release 1.4: the halt change of the release 1.4 run from a clean clone of b9ec57b, byte for byte H8's; also ``signoff run --release``, SIGNOFF FAIL on the mutants alone, 31 passed
     - sign-off, SIGNOFF OPEN (mutants), 30 passed
     - +0.413
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 0 added, moved, removed or resized
     - not read
     - ``release_1_4.rst``
   * - H8
     - release 1.4 halt change on the release 1.3 top: 11 spares, 36 nets changed, every other wire held
     - sign-off, SIGNOFF FAIL on record alone (no row for pds_top_eco4 yet), open: mutants; 30 passed
     - +0.413
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 0 added, moved, removed or resized
     - not read
     - ``eco4.rst``
   * - H7
     - as H8, but ``_08008_`` routed 166 um beside the core clock's root wire, the lanes' clock 12.6 ps later at the slow corner
     - sign-off, SIGNOFF FAIL on record alone, open: mutants; 30 passed
     - +0.427
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 0 added, moved, removed or resized
     - not read
     - ``eco4.rst``
   * - H1 to H6
     - trials of the halt stage's route and binding, each stopped on its first fault (neighbours moved, markers, hold or setup lost)
     - stage only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - not read
     - ``eco4.rst``
   * - J1
     - release 1.3 jumpers on the release 1.2 top as S1 built it: 17 of the stricter deck's 19 nets repaired in Metal4, Via4 and Metal5, every repaired net under 200
     - sign-off, SIGNOFF FAIL on levels and record alone (S1's lane report, no row for pds_top_eco3 yet), open: mutants; 29 passed
     - +0.413
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 0 added, moved, removed or resized
     - not read
     - ``eco3.rst``
   * - S1 lane
     - release 1.2 spares on L19: 16 groups, 352 cells, 80 tie nets routed, 124 start nets moved by the router; abstract equal to L19's
     - sign-off, SIGNOFF FAIL on record alone (no row for pds_lane_eco2 yet), 30 passed
     - +0.339
     - 0
     - +0.101
     - 0
     - 0 (router); kit deck clean
     - 352 added
     - not read
     - ``spares.rst``
   * - S1 top
     - release 1.2 spares on E4, with the spare lane: 24 groups, 528 cells, 120 tie nets routed, 75 start nets moved by the router
     - sign-off, SIGNOFF FAIL on record and levels (the lane's record), open: mutants; 29 passed
     - +0.413
     - 0
     - +0.092
     - 0
     - 0 (router); kit deck clean
     - 528 added
     - not read
     - ``spares.rst``
   * - B3
     - top tree trial on T28's placement: lanes balanced at their registers' mean, late leaves moved; judged at global route, not taken into the flow yet
     - global route
     - -0.195
     - not read
     - +0.082 (fast, after 29 delay cells)
     - 0
     - not routed
     - not read
     - not read
     - ``top_balanced_tree.rst``
   * - B5
     - B3's tree with the core reset synchronizer moved among the core registers after global placement; T28's floorplan, L14's views, 4 threads; window with lanes at their means 0.422 ns; not taken into the flow yet
     - global route
     - -0.160
     - not read
     - +0.081 (fast, after 61 delay cells)
     - 0
     - not routed
     - not read
     - not read
     - ``top_balanced_tree.rst``
   * - B0 to B2
     - top tree trials on T24's placement (L13's views), each lane's clock pin a sink with the view's insertion delay; B2 kept
     - global route (B1, B2)
     - -0.073 (B2)
     - not read
     - +0.080 (B2, fast, after 102 delay cells)
     - 0
     - not routed
     - not read
     - not read
     - ``top_balanced_tree.rst``
   * - T12a to T12j
     - top repair trials on L11's views
     - global route
     - -0.160 (i)
     - not read
     - +0.040 (i, fast)
     - 0
     - not routed
     - not read
     - not read
     - ``top_repair.rst``
   * - R1
     - release 1.5 top, first tracker patch, on the spare lane
     - placement
     - -1.376 (i)
     - -14.865 (i)
     - +0.349 (i)
     - not routed
     - not routed
     - 27,445
     - 408,184
     - ``release_1_5_top.rst``
   * - R2
     - release 1.5 top, carry-select tracker, no spares (settings not read)
     - detailed route; stopped in the ECO
     - -0.733 (routed)
     - -2.682
     - +0.081 (groute, fast)
     - 0
     - 0 (router)
     - 29,271
     - 423,771
     - ``release_1_5_top.rst``
   * - R3
     - R2 with 682 spares and the release clock target
     - ECO, stopped in round 3 on the AXI reset's input
     - -0.524 (routed, extracted); -1.732 after round 2
     - -1.305
     - +0.081 (groute, fast)
     - 0
     - 0 (router)
     - 29,953
     - 433,671
     - ``release_1_5_top.rst``
   * - R4
     - R3 with ``axi_aresetn`` an asynchronous input
     - detailed route, stopped on 1 marker
     - -0.322 (routed, before the ECO)
     - -1.455
     - +0.090 (groute, fast)
     - 0
     - 1 (router, Metal5 short)
     - 29,953
     - 433,671
     - ``release_1_5_top.rst``
   * - R5
     - R4's route stage again, its markers judged in a new session
     - final database and GDS, sign-off
     - +0.207 (sign-off, func slow)
     - 0.000
     - +0.096 (sign-off, func fast)
     - 0
     - 0 (new session; sign-off DRC clean)
     - 31,783 (sign-off, placed)
     - 474,906 (sign-off)
     - ``release_1_5_top.rst``
   * - C0a, C0b
     - release 1.6 change on R5, one buffer per unit (a) and one root with leaves (b)
     - final database (a), antenna step (b)
     - +0.206 (a, own extraction)
     - 0.000
     - +0.096 (a, fast)
     - not run
     - 0 (router)
     - 31,783
     - 474,906
     - ``release_1_6.rst``
   * - C1
     - release 1.6 change on R5, hubs and leaves, 8 spare buffers
     - final database and GDS, sign-off
     - +0.214 (sign-off, func slow)
     - 0.000
     - +0.096 (sign-off, func fast)
     - not run
     - 0 (router; sign-off DRC clean)
     - 31,783
     - 474,906 (sign-off)
     - ``release_1_6.rst``
   * - D1
     - release 1.7 change on C1, four pins moved, no cell used
     - final database and GDS, sign-off
     - +0.215 (sign-off, func slow)
     - 0.000
     - +0.096 (sign-off, func fast)
     - not run
     - 0 (router; sign-off DRC clean)
     - 31,783
     - 474,906 (sign-off)
     - ``release_1_7.rst``
   * - F1
     - release 1.8 change on R5, 1,226 diodes placed, 50 rounds of incremental global route
     - incremental global route, stopped after 26 minutes
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - not counted
     - not counted
     - ``release_1_8_trials.rst``
   * - F2
     - release 1.8 change on D1, 960 diodes on 959 nets, routed again
     - detailed route, stopped by hand after nine iterations
     - not timed
     - not timed
     - not timed
     - 1,214
     - 2,443 (router)
     - not counted
     - not counted
     - ``release_1_8_trials.rst``
   * - F3
     - F2 with the nets' wires kept
     - detailed route, stopped after three iterations
     - not timed
     - not timed
     - not timed
     - 0
     - 3,387 (router)
     - not counted
     - not counted
     - ``release_1_8_trials.rst``
   * - F4
     - F2 with four detailed iterations, for the marker report
     - detailed route
     - not timed
     - not timed
     - not timed
     - 1,214
     - 2,933 (router)
     - not counted
     - not counted
     - ``release_1_8_trials.rst``
   * - F5
     - F2 with the nets' wires kept and every other net held
     - detailed route, stopped after three iterations
     - not timed
     - not timed
     - not timed
     - 0
     - 4,619 (router)
     - not counted
     - not counted
     - ``release_1_8_trials.rst``
   * - F6
     - F2's diodes, the whole top routed again by release 1.5's route stage
     - detailed route and its first marker round, stopped by hand
     - not timed
     - not timed
     - not timed
     - not read
     - 490 after six iterations, 7 after 24 (router)
     - not counted
     - not counted
     - ``release_1_8_trials.rst``
   * - G1
     - release 1.8 on D1: 960 diodes, every wire out, the whole top routed again, hold and setup ECO
     - final database and GDS, sign-off
     - +0.296 (sign-off, func slow)
     - 0.000
     - +0.093 (sign-off, func fast)
     - not read
     - 0 (route check in a new session; sign-off DRC clean)
     - 32,821
     - 482,402 (sign-off)
     - ``release_1_8.rst``

The placed pictures of run L5 and T3 are ``pds_lane_place.png`` and
``pds_top_place.png``, drawn by ``make pictures``. The routed lane of run L19
is ``pds_lane_route.png`` and the routed top of run T31 is
``pds_top_route.png``, both drawn by ``make route-pictures``, the lane
without its fill. ``pds_top_eco1_route.png`` is the routed top of E4 with
the ECO's 41 cells ringed and enlarged in an inset, drawn from E4's DEF
with the command of the rule ``runs/pds_top_eco1_route.png``. ``pds_lane_eco2_route.png`` and ``pds_top_eco2_route.png`` are
the routed lane and top of S1, which the release 1.2 run rebuilt byte for
byte, with each spare group's cells drawn enlarged and ringed, drawn by the
rules of the same names in ``flow/eco2.mk``. ``pds_top_eco3_route.png``
is the routed top of release 1.3, drawn from trial run J1's DEF by the rule
of the same name in ``flow/eco3.mk``, with the 17 antenna jumpers enlarged
and ringed by cluster with each cluster's count, and the cluster of 11 above
``u_lane3`` in an inset that shows each jumper's Metal5 piece on its Metal4
run. The top's
picture is drawn by ``flow/top_picture.py`` from the top's DEF and the
lane's abstract, with each lane's outline, instance name and orientation,
the top's own region, the channels and the notch.
``pds_top_r16_route.png`` is the routed top of release 1.6, drawn from run
C1's DEF by the rule of the same name in ``flow/r16.mk``, with the 31 spare
groups marked. ``pds_top_r18_route.png`` is the routed top of release 1.8, drawn from run
G1's DEF by the rule of the same name in ``flow/r18.mk``, with the 960
diodes at the lanes' edges marked. ``pds_top_r17_route.png`` is the routed top of release 1.7,
drawn from run D1's DEF by the rule of the same name in ``flow/r17.mk``,
with the three cells whose pins moved ringed and their four nets drawn.
``pds_top_groute.png`` shows T11 after global routing (cells and lanes,
without wires), drawn with ``flow/picture.tcl`` and ``flow/picture.py`` from
its ``6_groute.odb``.
