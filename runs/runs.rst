Runs
====

Each row is one run of the flow on the commit named. Slack is setup at SS with
ideal clocks unless the stage is past clock tree synthesis. Cells are placed
standard cells without taps and end caps, from the stage reached. Hold, DRC
and routing overflow are given once the run reaches the stage that makes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - P1
     - lookup_pipe
     - 0f45430
     - detailed placement
     - +71.3
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 25,782
     - 4,396
   * - P2
     - lookup_pipe
     - 72deba3
     - detailed placement
     - +66.5
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 25,766
     - 4,334

   * - T1
     - connection_table
     - f74f514
     - detailed placement
     - -596.4
     - -13,589
     - not run
     - 0 (global route estimate)
     - not run
     - 18,634 own (synthesis)
     - 4,560
   * - T2
     - connection_table
     - 8e94277
     - repair after global placement
     - -432.4
     - -1,648
     - not run
     - not run
     - not run
     - 36,494 instances with taps
     - 4,625
   * - P3
     - lookup_pipe
     - 75332cb
     - GDS, full signoff
     - -95.0
     - -957 (20 endpoints)
     - +1.7 at FF
     - 0
     - 0 markers, 4 router violations
     - 30,681
     - 4,778
   * - T3
     - connection_table
     - 75332cb
     - detailed placement
     - -132.6
     - -470
     - not run
     - 0 (global route estimate)
     - not run
     - 36,818 instances with taps
     - 4,682
   * - T4
     - connection_table
     - 8f4400a
     - clock tree and repair
     - -455.0
     - -71,849
     - -37.8 at FF
     - not run
     - not run
     - 41,735 instances with taps
     - 5,306
   * - T5
     - connection_table
     - c138d13 draft (release kept as a net), flow of fa9e282 with leaf balancing
     - detailed placement
     - -298.1
     - -1,790
     - not run
     - not run
     - not run
     - 36,913 instances with taps
     - 4,687
   * - T6
     - connection_table
     - c138d13, flow of 64311dd without the learn_ready pinning
     - detailed placement
     - -251.6
     - -272
     - not run
     - not run
     - not run
     - 36,939 instances with taps
     - 4,696
   * - T7
     - connection_table
     - 64311dd
     - clock tree and repair; global route stopped
     - -236.9 (placement -132.7)
     - -38,447
     - -40.0
     - 22,947 after 3 rounds (probe)
     - not run
     - 46,139 instances with taps
     - 5,708
   * - T8
     - connection_table
     - 64311dd with scan pins, router flops fixed, all tree roots delayed
     - clock tree and repair; stopped
     - -338.3 (placement -146.2)
     - -72,426
     - -41.6 at SS
     - not run
     - not run
     - 48,039 instances with taps
     - 5,839
   * - T10
     - connection_table
     - b8e63ad (RTL of c138d13)
     - clock tree and repair; global route stopped in its overflow rounds
     - -229.3 (placement -79.9)
     - -48,351
     - -36.9
     - 18,701 after 3 rounds (probe)
     - not run
     - 48,435 instances with taps
     - 5,852
   * - T11
     - connection_table
     - cf08b2e RTL, flow of b8e63ad
     - detailed placement
     - -69.4
     - -2,163
     - not run
     - 0 (global route estimate)
     - not run
     - 38,093 instances with taps
     - 4,717
   * - T12
     - connection_table
     - cf08b2e with the 95 um strip
     - clock tree and repair (stage stopped after saving)
     - -397.7 (placement -202.2)
     - -45,521
     - -3.7
     - 0 at placement (estimate)
     - not run
     - 47,193 instances with taps
     - 5,567
   * - T13
     - connection_table
     - T12 with the memories hung on register leaves
     - clock tree and repair; stopped
     - -622.9
     - -67,582
     - -21.1
     - not run
     - not run
     - 49,552 instances with taps
     - 5,816
   * - T14
     - connection_table
     - 8b22ba4
     - detailed placement and stitching; stopped in the clock tree
     - +0.4
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 39,180 instances with taps
     - 4,716
   * - P4
     - lookup_pipe
     - pipe-fixes at 15b9d5a (RTL of 66fe643)
     - GDS, full signoff
     - +0.09
     - 0
     - -8.9 at FF
     - 0
     - 0 markers, 0 router violations
     - 30,823
     - 4,743
   * - P5
     - lookup_pipe
     - a4a1b92 (RTL of 66fe643)
     - GDS, full signoff
     - -0.6 (signoff)
     - -0.6
     - -1.3 at FF
     - 0
     - 0 markers, 0 router violations
     - 31,034
     - 4,764
   * - T15
     - connection_table
     - c76e7a7 on the views of P5's placed database (probe)
     - detailed placement; clock tree stage probes only
     - +17.6
     - 0
     - not run
     - not run
     - not run
     - 39,216 instances with taps
     - 4,785
   * - T16
     - connection_table
     - c76e7a7 with the 120 um partition feed, views of P5
     - clock tree and repair; global route failed on overflow
     - -348.1 (placement -28.1)
     - -45,580
     - +8.4 (tree stage)
     - 1,066 after 100 rounds (M6 601, M7 463)
     - not run
     - 43,456 instances with taps
     - 5,194
   * - T17
     - connection_table
     - 519b535, views of P5
     - clock tree and repair; global route overflowed, stopped in its repair
     - -246.1 (placement -49.8)
     - -55,679
     - +9.4 (tree stage)
     - 1,504 after 30 rounds (GRT-0232), 2,374 after 10
     - not run
     - 44,170 instances with taps
     - 5,315
   * - T18
     - connection_table
     - e365e49 (rows below the partitions blocked, no port buffers there), taken back in 15f2d69
     - clock tree and repair; global route stopped in its repair
     - -330.8 (placement -51.6)
     - -66,014
     - +9.4 (tree stage)
     - 1,956 after 10 rounds
     - not run
     - 42,779 instances with taps
     - 5,226
   * - T19
     - connection_table
     - d90c907 (RTL of c105210, grid of c5b4988), views of P5
     - GDS, full signoff
     - -265.4 (signoff)
     - -61,550
     - -80.7 at FF
     - 0 after 10 rounds
     - 71 router violations (66 M5 spacing, 2 shorts)
     - 30,884
     - 5,084
   * - P6
     - lookup_pipe
     - 431a627 (RTL of 66fe643)
     - GDS, full signoff
     - -13.1 (signoff)
     - -16.0
     - -0.4 at FF
     - 0
     - 0 markers, 0 router violations
     - 31,205
     - 4,676
   * - P7
     - lookup_pipe
     - 373dcb2 from P6's stitched database (RTL of 66fe643), views at aff8a05
     - GDS, full signoff
     - +12.8 (signoff)
     - 0
     - -7.4 at FF
     - 0
     - 0 markers, 0 router violations
     - 30,582
     - 4,680
   * - P8
     - lookup_pipe
     - 16bc492 from P7's stitched database (RTL of 66fe643)
     - GDS, full signoff: SIGNOFF PASS
     - +17.8 (signoff)
     - 0
     - +10.5 at FF
     - 0
     - 0 markers, 0 router violations
     - 30,429
     - 4,684
   * - T20
     - connection_table
     - cd87383, repair round at 41c721e (RTL of c105210), views of P6
     - GDS, full signoff
     - -301.8 (signoff)
     - -46,130
     - -72.6 at FF
     - 0 after 10 rounds (tree and repair round)
     - 104 router violations after the repair round (22 shorts)
     - 35,239
     - see the record
   * - T21
     - connection_table
     - 2d6bf34 (placement), tree of 34a0a8d's first version, views of P6
     - global route
     - -259.4 (global route estimate)
     - -76,401
     - -174.5 at FF (global route estimate)
     - 0 after 10 rounds
     - not run
     - 38,333
     - 5,301
   * - T22
     - connection_table
     - T21's placement, tree with the interface registers on their partitions' taps
     - global route
     - -265.5 (global route estimate)
     - -45,622
     - -86.4 at FF (global route estimate)
     - 0 after 10 rounds
     - not run
     - 38,006
     - 5,262
   * - T23
     - connection_table
     - 34a0a8d on T21's placement (rows above each partition on its tap)
     - global route
     - -260.9 (global route estimate)
     - -72,630
     - -142.9 at FF (global route estimate)
     - 0 after 10 rounds
     - not run
     - 37,767
     - 5,238
   * - T24
     - connection_table
     - 15b74d5 from an empty build folder, on P7's views
     - tree stage, failed its tap check (17.4 ps against 15 ps)
     - -26.3 (placement, ideal clocks)
     - -42
     - not run
     - not run
     - not run
     - 34,467
     - 4,816
   * - T24p
     - connection_table
     - T24's placement, tap limit given as 30 ps on make's command line
     - global route
     - -222.8 (global route estimate)
     - -31,637
     - -105.9 at FF (global route estimate)
     - 0 after 10 rounds
     - not run
     - 37,693
     - 5,230
   * - T24s
     - connection_table
     - T24's stitched database, SLVT tap chains given on make's command line (then committed as b852c82)
     - tree stage, tap check passed (12.9 ps)
     - -40.2 (tree stage estimate)
     - -78
     - +9.2 at FF (tree stage estimate)
     - not run
     - not run
     - 37,693
     - 5,232
   * - P9
     - lookup_pipe
     - f166687 from an empty build folder
     - GDS
     - +17.8 (P8's signoff, same database)
     - 0
     - +10.5 at FF
     - 0
     - 0 markers, 0 router violations (P8's signoff)
     - 30,429
     - 4,684
   * - P10
     - lookup_pipe
     - grid at 9f6bb11, global route onwards at 9dab31b (bundle via fix, whole extraction in the repair round)
     - GDS, signoff: SIGNOFF PASS (28 groups passed)
     - +18.7 (signoff)
     - 0
     - +11.0 at FF (signoff)
     - 0
     - 0 markers, 0 router violations
     - 30,429
     - 4,684
   * - P10L
     - lookup_pipe
     - P10's repair round database, local trunk pass and trunk reroute with the pin-box guides at 72a101e (make trunk_local)
     - local trunk pass, not finished; rule (c) 67 wires (170.6 um) from 64 (77.1 um)
     - +27.1 (own extraction)
     - 0
     - +7.8 at FF (own extraction)
     - not run (no global route)
     - 0 router violations
     - 30,429
     - 4,684
   * - P10L2
     - lookup_pipe
     - P10's repair round database, local trunk pass and trunk reroute along each net's own route (TRUNK_REROUTE_GUIDES=route, 614af4a), final stage and GDS (FINISH_SOURCE=trunk_local)
     - GDS, signoff routing, drc, lvs and timing only: SIGNOFF PARTIAL (11 passed); rule (c) 47 wires (49.3 um) from 64 (77.1 um)
     - +21.9 (signoff)
     - 0
     - +10.8 at FF (signoff)
     - not run (no global route)
     - clean, 0 router violations
     - 30,429
     - 4,684
   * - P11
     - lookup_pipe
     - synthesis to GDS at 2ccbf83 on 12 threads (make gds LEVEL=lookup_pipe, 45 minutes); views, hand-off and recorded signoff at 50d662e
     - GDS, signoff recorded at 50d662e: SIGNOFF PASS (28 groups passed), hand-off checks pass
     - +18.7 (signoff)
     - 0
     - +11.0 at FF (signoff)
     - 0
     - 0 markers, 0 router violations
     - 30,429
     - 4,684
   * - T25a
     - connection_table
     - 8aeba49 from synthesis, on P8's views (probe, stopped after global route)
     - global route
     - -346.7 (global route estimate)
     - -76,429
     - -235.5 at FF (global route estimate)
     - 0
     - not run
     - 36,330
     - 5,169
   * - T25
     - connection_table
     - 585b5c0 from synthesis on P8's views, tree stage rerun with SLVT below the taps
     - GDS, full signoff: SIGNOFF FAIL (21 groups passed)
     - -91.4 (signoff); learn outputs -143.9
     - -9,765
     - -62.5 at SS, -58.3 at FF (signoff)
     - 0
     - 22 M5.AUX.3 markers, 0 router violations
     - 37,264
     - 5,283
   * - T26
     - connection_table
     - T25's detailed route, repair round and final stages at b43cf00 (extraction renames the nets that share a buffer's name)
     - GDS, full signoff: SIGNOFF FAIL (25 groups passed)
     - -86.7 (signoff); learn outputs -16.6
     - -7,332
     - -9.5 at FF (signoff)
     - 0
     - 22 M5.AUX.3 markers, 0 router violations
     - 37,043
     - 5,260
   * - T27
     - connection_table
     - c72fc99 from synthesis on P8's views (probe, stopped in detailed routing)
     - global route
     - -126.6 (global route estimate); -387.4 at placement
     - not run
     - not run
     - not run
     - not run
     - 36,717
     - 5,216
   * - T28
     - connection_table
     - f9bcf82 to the grid, 9dab31b from global placement, on P8's views and P9's GDS
     - GDS, full signoff: SIGNOFF FAIL (21 groups passed)
     - -28.6 (signoff); learn outputs pass
     - -121
     - -8.4 at FF (signoff)
     - 0
     - 22 M5.AUX.3 markers (P9's grid), 0 router violations
     - 37,643
     - 5,232
   * - T29
     - connection_table
     - 35e451e to placement, b387dbc to detailed route, repair round and final stage on 8211ea8's scripts, on P10's views
     - GDS, full signoff: SIGNOFF FAIL (21 groups passed)
     - -44.1 (signoff)
     - -579
     - -20.5 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 38,597
     - 5,425
   * - T29q
     - connection_table
     - T29's stitched database, tree stage at 9f8ef94 (probe, queue memories on a branch of their own)
     - tree stage, tap check (9.8 ps) and memory lead check passed
     - +1.4 (tree stage estimate)
     - 0
     - +7.4 at FF (tree stage estimate)
     - not run
     - not run
     - 37,306
     - 5,270
   * - T29c
     - connection_table
     - T29's tree stage and final databases, clock arrivals only, at c77b61c (probe, ``scripts/clock_estimate.tcl``)
     - clock estimate against extraction: deviation 20.2 ps with M6's values, 14.8 ps with M5's
     - not run
     - not run
     - not run
     - not run
     - not run
     - 38,597
     - 5,425
   * - T29t
     - connection_table
     - T29's repair round database, touch-up round at a2ae5f4, 5 threads (trial, route attempts in sessions of their own)
     - touch-up round: attempt 1 stopped on DRT-1231, attempt 2 routed with 0 violations
     - -35.7 (own extraction, from -44.1)
     - -544
     - -2.8 (own extraction, from -35.5)
     - 0
     - not run
     - 38,956
     - 5,492
   * - T30
     - connection_table
     - b71ace6 from synthesis (stages to the taps at fe50236, unchanged since), on P10's views and GDS
     - GDS, full signoff from f7afae6's checkout: SIGNOFF FAIL (24 groups passed)
     - +22.8 (signoff)
     - 0
     - -9.5 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 37,800
     - 5,370
   * - T30t
     - connection_table
     - T30's repair round database, touch-up round and final stage at b71ace6 (FINISH_SOURCE=touchup)
     - GDS, full signoff: SIGNOFF FAIL (24 groups passed; clocks and slew miss, three pending rows with nothing under them)
     - +0.7 (signoff)
     - 0
     - +2.9 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 38,178
     - 5,443
   * - T30r
     - connection_table
     - T30t's touch-up round database, trunk reroute and final stage at c287c19 (FINISH_SOURCE=trunk_reroute)
     - GDS, signoff routing, drc and lvs only: SIGNOFF PARTIAL (3 passed); rule (c) 108 wires from 173
     - -26.7 (own extraction)
     - -312
     - +0.1 at FF (own extraction)
     - not run (no global route)
     - clean, 0 router violations
     - 38,178
     - 5,443
   * - T31p
     - connection_table
     - 932582f from synthesis on P10's views (trial, cores shared, stopped in the tree stage)
     - detailed placement
     - -12.7
     - -26
     - not run
     - 0 (placement's congestion estimate)
     - not run
     - 34,783
     - 4,810
   * - T31
     - connection_table
     - T31p's placement (932582f), tree stage to the touch-up round and final stage at 37cda1b
     - GDS, full signoff: SIGNOFF FAIL (25 groups passed; setup, clock pin slew at TT and levels miss)
     - -45.7 (signoff)
     - -251
     - +8.2 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 38,394
     - 5,367
   * - T31u
     - connection_table
     - T31's touch-up round database, second touch-up round and final stage at 5e031db (FINISH_SOURCE=touchup2)
     - GDS, full signoff: SIGNOFF FAIL (26 groups passed; setup misses, electrical and clocks fail only on their pending rows)
     - -49.6 (signoff)
     - -433
     - +9.8 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 38,410
     - 5,370
   * - T31c
     - connection_table
     - T31u's repair round database, local trunk pass and final stage at 55143da (FINISH_SOURCE=trunk_local); its touch-up round was stopped in its route
     - GDS, signoff routing, drc and lvs only: SIGNOFF PARTIAL (3 passed); rule (c) 138 wires from 232
     - -21.2 (own extraction)
     - -38
     - -25.2 at FF (own extraction)
     - not run (no global route)
     - clean, 0 router violations
     - 38,032
     - 5,303
   * - T32
     - connection_table
     - e937f6d from synthesis on P10's views (the arbiter's grant copies, 0321dc2), 10 threads; resumed in detailed routing
     - GDS, full signoff: SIGNOFF FAIL (25 groups passed; setup, clock pin slew at TT, data slew on 2 pins and levels miss)
     - -56.4 (signoff)
     - -436
     - +3.3 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 38,795
     - 5,393
   * - T32c
     - connection_table
     - T32's repair round, touch-up round and final stage at e11037d (leaf split and lifted slew nets)
     - GDS, full signoff: SIGNOFF OPEN (28 groups passed; only the slack group, on its pending row)
     - -56.2 (signoff)
     - -437
     - -0.2 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 38,836
     - 5,397
   * - T33
     - connection_table
     - f937fd9 from synthesis on P10's views (the registered grant), 10 threads
     - GDS, full signoff: SIGNOFF FAIL (27 groups passed; slew on 3 SE pins, setup open)
     - -18.5 (signoff)
     - -34
     - +8.6 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 39,460
     - 5,496
   * - T34
     - connection_table
     - 792671a from synthesis on P10's views (the grant copies kept apart), 10 threads; P10 re-signed at 792671a for its levels check; GDS stage again at 2ad6429 (labels on the supply straps' end pieces)
     - GDS, full signoff: SIGNOFF PASS at 2ad6429 (at 792671a 28 groups passed and the slack group failed only on its stale pending row)
     - +7.3 (signoff)
     - 0
     - +9.8 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 40,138
     - 5,560
   * - T34L
     - connection_table
     - T34's repair round, then the local trunk pass with the reroute guided along each net's route (make trunk_local TRUNK_REROUTE_GUIDES=route), the touch-up round (its source) and final stage at 33044ed; 5 threads, the touch-up route 10
     - GDS, full signoff without record at 2451815: SIGNOFF PASS (30 groups); rule (c) 142 wires (T34 225)
     - +0.8 (signoff)
     - 0
     - +8.9 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 40,095
     - 5,555
   * - T35
     - connection_table
     - from synthesis on P11's views written at 50d662e; first placement at 50d662e, then from the pins stage at 8c8b0b9 (rst_n east of the filter macros, east reset path beside learn_valid), SLVT swap stage at 5b105d6; 12 threads
     - GDS, make signoff: SIGNOFF PASS recorded (29 groups); own checks fail on rule (c), skew across the hierarchy (103.2 ps) and flat hold at SS (-3.4 ps)
     - +16.9 (signoff)
     - 0
     - +7.0 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 32,017 own placed cells (signoff)
     - 5,299
   * - T36
     - connection_table
     - T35's route, then the repair round with the partitions' clock pins held to the skew budget and a transition bound, touch-up round, SLVT swap and final stage at 058310b; 12 threads
     - GDS, make signoff at 058310b: SIGNOFF PASS recorded (29 groups); every own check passes but rule (c) (210 wires)
     - +17.1 (signoff)
     - 0
     - +9.7 at FF (signoff)
     - 0
     - clean, 0 router violations
     - 31,944 own placed cells (signoff)
     - 5,291

Records
-------

* :doc:`lookup_pipe-trial` (P1, P2): first synthesis, the choice of ``WAYS``,
  and the inverter count behind the scan flops.
* :doc:`connection_table-trial` (T1, T2): first placement of the top, the
  learn and insert port paths and their fix.
* :doc:`lookup_pipe-route` (P3): the partition through clock tree, routing and
  GDS, and its first full signoff.
* :doc:`connection_table-route` (T3, T4, T30r, T31c): the top's placement with
  the east handshake pinned, its clock tree, and rule (c) at the top.
* :doc:`connection_table-closure` (T5 to T18): the top's placement closure,
  the partition views' extraction, the top's own tree stage, and where its
  global routing overflows.
* :doc:`connection_table-release` (T20): the top on P6's views, with the port buffer rows'
  grid, the interface registers pinned at their partition pins and a repair round on the routed top.
* :doc:`connection_table-rework` (T19): the reworked top floorplan, the nets
  split round the partitions, the tree's lifted buffers, and the top's first
  route and signoff.
* :doc:`connection_table-tree` (T21 to T33): one clock tree with a tap above
  each partition, the reset synchronizers in the strip, interface registers in
  regions, the clock paths of the interface paths, the touch-up rounds and the
  split of wide leaf nets, the arbiter's grant copies, the touch-up round's estimates,
  its leaf split and the registered grant.
* :doc:`connection_table-checks` (T35): the reset assertion of the east
  pins, the views' early clock-to-output arcs and their check at both levels,
  shift mode under the new constraints, the SLVT swap on the routed top, and
  the summary of ``make signoff``.
* :doc:`connection_table-skew` (T36): the partitions' clock pins held to the
  skew budget and a transition bound in the repair round, and the skew across
  the hierarchy and flat hold closed.
* :doc:`lookup_pipe-closure` (P4 to P11): the partition's second route and
  signoff, the repair round on the routed database, the P5 misses fixed
  at their causes, the shorter partition tree, and rule (c) in the partition.
