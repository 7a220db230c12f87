Runs
====

Each row is one run of the flow. Slack is setup at SS (0.63 V, 100 C) with
5% derates and 30 ps uncertainty, in the func mode, ideal clocks. At
synthesis there are no wires; at placement the wires are estimated from the
placement. From the clock tree on, clocks are propagated and slack is in
the flow mode, with placement parasitics until routing. Hold, DRC and
overflow are blank where the stage does not give them. Cell area at placement is the placed standard cells with taps and
repair buffers, without the 5,277 um2 of SRAM. The records beside this table
say what each run decided.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - synth-1
     - 9deb27b, two lanes
     - synthesis
     - -600.7
     - -102.8
     - -12.0
     -
     -
     - 104,660
     - 13,397
     - synth_lanes.rst
   * - synth-2
     - 220570b, one lane
     - synthesis
     - -279.7
     - -10.6
     - -12.4
     -
     -
     - 70,270
     - 9,177
     - synth_lanes.rst
   * - place-1
     - 220570b
     - placement
     - -236.3
     - -67.6
     -
     - 0
     -
     - 76,120
     - 10,667
     - place_first.rst
   * - synth-3
     - 3d99ec9, trial pipeline retimed
     - synthesis
     - -46.8
     - -5.0
     - -12.4
     -
     -
     - 72,003
     - 9,367
     - place_first.rst
   * - synth-4
     - 7e6e1a4, replay and adaptation retimed
     - synthesis
     - -16.2
     - -0.05
     - -12.4
     -
     -
     - 72,433
     - 9,380
     - place_first.rst
   * - synth-5
     - 083d5dc, dead base contexts removed
     - synthesis
     - +37.6
     - 0
     - -12.4
     -
     -
     - 71,353
     - 9,194
     - place_first.rst
   * - place-2
     - 7e6e1a4
     - placement
     - -61.7
     - -19.2
     -
     - 0
     -
     - 76,914
     - 10,809
     - place_first.rst
   * - place-3
     - 083d5dc, flow 252184f
     - placement
     - +20.8
     - 0
     -
     - 0
     -
     - 73,068
     - 10,344
     - place_first.rst
   * - cts-1
     - 083d5dc, flow of the next commit
     - clock tree, no repair
     - -109.9
     -
     - -98.6
     -
     -
     -
     -
     - cts_first.rst
   * - place-4
     - a28a550, CI on a clean clone, 8 threads
     - placement
     - +5.4
     - 0
     -
     -
     -
     - 74,750
     -
     - place_first.rst
   * - cts-2
     - 083d5dc, cts-1 with balanced levels
     - clock tree, no repair
     - -121.7
     -
     - -169.2
     -
     -
     -
     -
     - cts_first.rst
   * - cts-3
     - 083d5dc, place-4 database, gate clones
     - clock tree, no repair
     - -891.1
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - cts-4
     - 083d5dc, place-4 database
     - clock tree and repair
     - -0.1
     -
     - +9.5
     -
     -
     -
     -
     - clock_tree.rst
   * - cts-5
     - 083d5dc, place-4 database, root buffer at the pin
     - clock tree and repair
     - -1.6
     -
     - +9.5
     -
     -
     -
     -
     - clock_tree.rst
   * - synth-6
     - 66818ab, 8 threads
     - synthesis
     - +47.5
     - 0
     - -12.4
     -
     -
     - 72,046
     - 9,233
     - clock_tree.rst
   * - place-5
     - 66818ab, clones, chains by band and group
     - placement
     - +13.7
     - 0
     -
     - 0
     -
     - 75,210
     -
     - clock_tree.rst
   * - cts-6
     - 66818ab, place-5 database
     - clock tree and repair
     - -22.2
     -
     - +10.0
     -
     -
     -
     -
     - clock_tree.rst
   * - place-6
     - 66818ab, chains of equal length, 8 threads
     - placement
     - +15.5
     - 0
     -
     - 0
     -
     - 75,209
     -
     - clock_tree.rst
   * - cts-7
     - 66818ab, place-6 database
     - clock tree and repair
     - -26.5
     -
     - +9.9
     -
     -
     -
     -
     - clock_tree.rst
   * - route-1
     - 66818ab, cts-7 database, 12 threads
     - global route, hold repair, detailed route stopped in its second pass
     - -52.4 on global routes
     -
     - -6.4
     - 0
     - 33,955 after the first pass
     -
     -
     - route_first.rst
   * - signoff-grt
     - 66818ab, route-1's global-route database with fill, -j 4
     - sign-off: gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid
     -
     -
     -
     -
     -
     -
     - 11,246
     - route_first.rst
   * - route-2
     - 66818ab, route-1's global routes, 11 threads
     - detailed route, first pass only, stopped in the second
     -
     -
     -
     -
     - 33,903 after the first pass
     -
     -
     - route_first.rst
   * - synth-7
     - 0399715, trial buffer pin registers gated
     - synthesis
     - +47.5
     - 0
     - -12.4
     -
     -
     - 72,048
     - 9,234
     - full_pass.rst
   * - place-7
     - 0399715, 12 threads
     - placement
     - +19.4
     - 0
     -
     - 0
     -
     - 75,337
     - 10,636
     - full_pass.rst
   * - cts-8
     - 0399715, place-7 database, SRAM pins 30 ps ahead
     - clock tree and repair
     - -2.4
     -
     - +10.2
     -
     -
     -
     -
     - full_pass.rst
   * - route-3
     - 0399715, cts-8 database, adjustments by layer, 12 threads
     - global route and hold repair
     - -65.3 on global routes
     - -7.0
     - -2.5
     - 0
     -
     -
     - 11,326
     - full_pass.rst
   * - cts-x4
     - 0399715, gates with 250 ps of enable slack left whole, 3 threads
     - placement and clock tree (trial)
     - 0.0
     -
     - +10.0
     -
     -
     -
     -
     - full_pass.rst
   * - signoff-grt3
     - 0399715, route-3's global-route database with fill, -j 3
     - sign-off: gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid
     -
     -
     -
     -
     -
     -
     - 11,212
     - full_pass.rst
   * - route-3 detailed
     - 0399715, route-3's global routes, 12 threads
     - detailed route, stopped by the end of the session in its third pass
     -
     -
     -
     -
     - 27,103 after the first pass, 4,982 after the second
     -
     -
     - full_pass.rst
   * - route-4
     - 0399715, route-3's global routes, passes bounded at three, 12 threads
     - detailed route, then fill and SPEF without the ECO
     - -101.1 on extracted routes
     - -2.75
     - +23.6 at SS
     -
     - 3,727
     - 78,955
     - 11,212
     - full_pass.rst
   * - signoff-1
     - 0399715, route-4's GDS, bench of f0e19b2, -j 11
     - whole sign-off, func and shift at SS, TT and FF
     - -101.1
     - -2.75
     - -10.1 at FF
     -
     - 191 deck markers on 55 of 273 windows
     - 78,955
     - 11,212
     - full_pass.rst
   * - synth-8
     - b719021, registered read select
     - synthesis
     - +8.7
     - 0.0
     - -12.4
     -
     -
     - 71,782
     - 9,216
     - closure.rst
   * - place-8
     - b719021, flow 598bd69, 11 threads
     - placement, M5 stripes at 4.32 um, padded flops and gates
     - +8.8
     - 0.0
     -
     - 0
     -
     - 75,771
     - 10,658
     - closure.rst
   * - cts-9
     - b719021, place-8 database, SRAM pins 100 ps ahead
     - clock tree and repair
     - 0.0
     -
     - +10.0
     -
     -
     -
     -
     - closure.rst
   * - cts-x5
     - b719021, copy of place-8, trial scripts in runs/trials/cts_x5
     - own trunk with 134 whole gates, padding below the gates
     - -20.1
     - -0.08
     - +9.5
     -
     -
     -
     -
     - closure.rst
   * - route-5 global
     - b719021, cts-9 database, 11 threads
     - global routing, electrical and hold repair (964 hold buffers in all)
     - -43.6
     - -6.77
     - +9.6
     - 0
     -
     -
     - 11,297
     - closure.rst
   * - grt-setup
     - b719021, copy of route-5's global routes, 3 threads
     - trial setup repair at SS alone on global routes
     - -23.0
     - -0.87
     - +22.1 at SS
     - 0
     -
     -
     -
     - closure.rst
   * - route-5
     - b719021, route-5's global routes, passes bounded at three, 12 threads
     - detailed route
     -
     -
     -
     -
     - 2,169 (22,380 and 3,357 after the first two passes)
     -
     -
     - closure.rst
   * - cts-10
     - b719021, place-8 database, own tree (e50d1ff), 2 to 4 threads
     - clock tree and repair (404 hold buffers); clock check passes at SS and FF, estimated
     - -21.4
     - -0.140
     - +10.0
     -
     -
     -
     -
     - clock_own.rst
   * - signoff-2
     - b719021, route-5 finished without the ECO, -j 5
     - whole sign-off run
     - -19.8
     - -0.314
     - +3.0
     -
     - 1,688 (routing check), 76 drc markers
     -
     -
     - closure.rst
   * - synth-9
     - b719021, flow 8e5b402 (AO221, AO33, OA33, AO32x1 kept out)
     - synthesis
     - +7.2
     - 0.0
     - -12.4
     -
     -
     - 72,518
     - 9,289
     - closure.rst
   * - place-9
     - b719021, flow 8e5b402, 8 threads
     - placement
     - +1.6
     - 0.0
     -
     - 0
     -
     - 76,710
     - 10,742
     - closure.rst
   * - cts-11
     - b719021, place-9 database, SRAM pins 30 ps ahead
     - clock tree and repair (303 hold buffers)
     - -8.6
     -
     - +10.7
     -
     -
     -
     -
     - closure.rst
   * - route-6 global
     - b719021, cts-11 database, 8 threads
     - global routing, hold repair with delay cells (803 HB cells); setup repair stopped twice with GRT-0229 and GRT-0228
     - -45.9
     - -7.41
     - +1.8
     - 0
     -
     -
     - 11,428
     - closure.rst
   * - route-6
     - b719021, route-6's global routes, ROUTE_PASSES=2, 10 threads
     - detailed route, first pass (67 min)
     -
     -
     -
     -
     - 19,767 after the first pass
     -
     -
     - closure.rst
   * - synth-10
     - 04c1815, 23 more clock gates
     - synthesis
     - +44.4
     - 0.0
     - -12.4
     -
     -
     - 71,176
     - 9,168
     - closure.rst
   * - place-10
     - 04c1815, 6 threads
     - placement
     - +19.5
     - 0.0
     -
     - 0
     -
     - 73,617
     - 10,340
     - closure.rst
   * - cts-12
     - 04c1815, place-10 database, flow tree
     - clock tree and repair (250 hold buffers)
     - -5.5
     -
     - +10.6
     -
     -
     -
     -
     - closure.rst
   * - route-7 global
     - 04c1815, cts-12 database, 6 threads
     - global routing, hold repair with delay cells (779)
     - -56.3
     - -8.40
     - +9.2
     - 0
     -
     -
     - 11,044
     - closure.rst
   * - cts-13
     - 04c1815, place-10 database, own tree of e50d1ff, 3 threads
     - clock tree and repair (465 hold buffers); insertion 355.3 ps at SS, estimated
     - -13.4
     -
     - +10.0
     -
     -
     -
     -
     - closure.rst
   * - cts-14
     - 04c1815, place-10 database, own tree with ungated roots of 30 (e13be4b)
     - clock tree and repair (349 hold buffers); clock check passes at SS and FF, estimated
     - -2.7
     -
     - +10.1
     -
     -
     -
     -
     - closure.rst
   * - route-8 global
     - 04c1815, cts-14 database, 4 threads
     - global routing, hold repair with delay cells (178)
     - -61.2
     - -11.0
     - +10.0
     - 0
     -
     -
     - 10,679
     - closure.rst
   * - cts-15
     - 04c1815, place-10 database, trial: subtrees below the gates rooted on BUFx16f with BUFx8 to BUFx16f (runs/trials/cts_15), 3 threads
     - clock tree and repair; clock check passes at SS (311.8 ps, 55.0 ps skew) and FF, estimated; not taken into the flow
     - -22.5
     -
     - +10.1
     -
     -
     -
     -
     - closure.rst
   * - route-8
     - 04c1815, route-8's global routes, flow 3006d5f, passes bounded at three, 12 threads
     - detailed route (2 h 21 min, 28.7 GB)
     -
     -
     -
     -
     - 1,300 (19,632 and 2,219 after the first two passes)
     -
     -
     - closure.rst
   * - signoff-3
     - 04c1815, route-8 finished without the ECO, -j 7
     - whole sign-off run (42 minutes)
     - -83.6
     - -3.743
     - -3.3
     -
     - 913 (routing check), 47 drc markers
     - 76,374
     - 10,565
     - closure.rst
   * - synth-11
     - 04c1815, AO222x2 and OA222x2 dont-use, 8 threads
     - synthesis (5 minutes)
     - +48.5
     - 0.0
     - -12.4
     -
     -
     - 71,492
     - 9,190
     - closure.rst
   * - place-11
     - 04c1815, synth-11, 8 threads
     - placement (17 minutes with the floorplan)
     - +21.3
     - 0.0
     -
     - 0
     -
     - 74,342
     - about 10,540
     - closure.rst
   * - cts-16
     - 04c1815, place-11 database, SRAM lead 10 ps, 8 threads
     - clock tree and repair (274 hold buffers, 25 minutes)
     - -27.1
     - -0.460
     - +10.0
     -
     -
     -
     -
     - closure.rst
   * - route-9 global
     - 04c1815, cts-16 database, 8 threads
     - global routing, hold repair with delay cells (1,104; 17 minutes)
     - -48.3
     - -9.321
     - +9.6
     - 0
     -
     -
     - about 10,890
     - closure.rst
   * - route-9
     - 04c1815, route-9's global routes, flow 8553c9f, passes bounded at three, 11 threads
     - detailed route (2 h 00 min, 27.4 GB)
     -
     -
     -
     -
     - 1,406 (18,814 and 2,343 after the first two passes)
     -
     -
     - closure.rst
   * - route-9 ECO
     - 04c1815, route-9's routed database, 8 threads
     - Vt swaps in place (474 for setup at SS, 1 for slew, 1 for hold), on the stage's extraction in the flow mode; its hold step's extraction rewrote every routed wire before it wrote the database (found with signoff-5)
     - -13.3 (-75.7 before)
     - -0.264
     - +0.7
     -
     -
     -
     -
     - closure.rst
   * - signoff-4
     - 04c1815, route-9 after the ECO, -j 7, sign-off 1.6d
     - whole sign-off run (40 minutes); clocks again alone without its stale open item (clocks4)
     - -13.3
     - -0.264
     - +0.7
     -
     - 1,406 by the router; the sign-off lists Min_Area and Corner_Spacing markers besides (see closure.rst)
     - 77,178
     - 10,779
     - closure.rst
   * - route-9 ECO, repaired
     - 04c1815, route-9's routed database, flow f1f88a9, 4 threads
     - the same 476 swaps, only the setup step extracting; every net's wire path as routed (7.5 minutes with the finish)
     - -13.3
     - -0.264
     - +0.7
     -
     - 61 router markers in the 10 um square where the rewritten wires had 23,492
     -
     -
     - closure.rst
   * - signoff-5
     - 04c1815, route-9 after the repaired ECO, -j 7, sign-off 1.6d
     - whole sign-off run (43 minutes): SIGNOFF OPEN, 24 passed
     - -13.3
     - -0.264
     - +0.7
     -
     - 1,059 routing markers in the sign-off's tiles (56 shorts), 47 drc markers, 34 lvs shorts
     - 77,178
     - 10,779
     - closure.rst
   * - route-9 ECO, registers
     - 04c1815, route-9's routed database, flow 1475595, 4 threads
     - the hold step also makes 49 registers of failing setup paths one flavour faster (4.8 minutes; SLVT 26.26%)
     - -9.6
     - -0.117
     - +0.7
     -
     -
     -
     -
     - closure.rst
   * - eco clock trial
     - 04c1815, route-9's ECO database, flow 1475595 with a clock-buffer pass, 4 threads
     - capture-side clock buffers one flavour slower: 8 kept, then the session's worst slack read -465.3 ps against -8.9 ps in its own report; a fresh session reads -8.9 ps; not kept
     - -8.9
     - -0.072
     - +0.7
     -
     -
     -
     -
     - closure.rst
   * - timing6
     - 04c1815, route-9 after the ECO with register swaps, -j 4, sign-off 1.6d
     - ``signoff run --only timing`` (15 minutes): slack open, the other six timing checks pass
     - -9.6
     - -0.117
     - +0.7
     -
     -
     -
     -
     - closure.rst
   * - route-9 more
     - 04c1815, route-9's routed database, flow 7519f4b, 10 threads
     - continued detailed route (stopped after two passes, 1 h 39 min, 27.6 GB; an earlier attempt at 8 threads was killed for memory)
     -
     -
     -
     -
     - 2,002 after each of the two passes (1,406 before)
     -
     -
     - closure.rst
   * - signoff-6
     - 04c1815, route-9 after the ECO with register swaps, flow b2d7bcd, -j 4, sign-off 1.6d
     - whole sign-off run (60 minutes): SIGNOFF OPEN, 24 passed
     - -9.6
     - -0.117
     - +0.7
     -
     - 1,059 routing markers in the sign-off's tiles (56 shorts), 47 drc markers, 34 lvs shorts
     - 77,178
     - 10,779
     - closure.rst
   * - route-9 repair trial
     - 04c1815, route-9's routed database with the wires of the 739 nets in its violations destroyed, 6 threads
     - detailed route of those nets again (stopped at 30% of the first pass, 26 minutes in)
     -
     -
     -
     -
     - 1,853 at 30% of the first pass (plain continuation: 814)
     -
     -
     - closure.rst
   * - route-10
     - 04c1815, route-9's global routes, flow 228b308, no bound on the passes, 11 threads
     - detailed route (stopped in its eighth pass after 2 h 54 min, 27.4 GB; no database written)
     -
     -
     -
     -
     - 18,814, 2,343, 1,406, 56, 27, 26 and 26 after the first seven passes
     -
     -
     - closure.rst
   * - ci-10
     - 04c1815, clean clone of 228b308, empty HOME, 4 cores beside route-10
     - ``.ci/run``: 6 of 6 steps passed (31 minutes)
     -
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - array-9
     - 04c1815, route-9 after the ECO (release 1.2), 1 thread
     - ``make check-array``: two stacked copies timed flat across the seam (5 minutes)
     - +199.1 at the seam
     -
     - +46.4 at the seam
     -
     -
     -
     -
     - closure.rst
   * - synth-12
     - f8269af, rates and levels picked after the J registers, lambda in four copies, 2 threads
     - synthesis (8 minutes)
     - +3.8
     - 0.0
     - -12.4
     -
     -
     - 71,852
     - 9,232
     - closure.rst
   * - place-12
     - f8269af, synth-12, 4 threads
     - placement (28 minutes with the floorplan)
     - +10.6
     - 0.0
     -
     - 0
     -
     - 74,743
     - about 10,450
     - closure.rst
   * - cts-17
     - f8269af, place-12, 4 threads
     - clock tree and repair (231 hold buffers; 7 late gates against 28)
     - -3.8
     - -0.018
     - +10.0
     -
     -
     -
     -
     - closure.rst
   * - route-11 global
     - f8269af, cts-17, 4 threads
     - global routing, hold repair with delay cells (980; 40 minutes with the tree)
     - -37.4
     - -6.718
     - +8.9
     - 0
     -
     -
     - about 10,775
     - closure.rst
   * - place-13
     - f8269af, synth-12, floorplan 0a32f3b (report pins clear of the M5 straps), 2 threads
     - placement
     - -6.0
     - -0.015
     -
     - 0
     -
     - 75,221
     - about 10,640
     - closure.rst
   * - cts-18
     - f8269af, place-13, 2 threads
     - clock tree and repair (238 hold buffers; 84 late gates)
     - -27.8
     - -1.373
     - +9.6
     -
     -
     -
     -
     - closure.rst
   * - route-12 global
     - f8269af, cts-18, 2 threads
     - global routing, hold repair with delay cells (1,008; 1 h 26 min from the floorplan)
     - -56.8
     - -10.965
     - +9.7
     - 0
     -
     -
     - about 11,000
     - closure.rst
   * - route-11
     - f8269af, route-11 global, flow 506d30d (seven passes), 14 threads
     - detailed route (stopped at 70% of its sixth pass, 20 violations then, after 2 h 47 min, 28.5 GB; no database written)
     -
     -
     -
     -
     - 19,728, 2,381, 1,456, 89 and 23 after the first five passes
     -
     -
     - closure.rst
   * - route-13
     - f8269af, route-12 global, flow 0a32f3b (seven passes), 14 threads
     - detailed route, seven passes, 3 h 14 min, 29.6 GB at most; the database was kept in the build cache only and is lost with the machine
     -
     -
     -
     -
     - 18,849, 2,358, 1,575, 31, 5, 5 and 2 after the seven passes
     -
     -
     - closure.rst
   * - route-13 fix
     - f8269af, route-13, flow fe6040c (route-fix stage), 14 threads
     - detailed route of the nets in route-13's last report (stopped after its first pass, 33.7 min; no database written)
     -
     -
     -
     -
     - 1,165 after the first pass
     -
     -
     - closure.rst
   * - route-14 global
     - f8269af, floorplan c8ecd00, 14 threads, from an empty build folder
     - global routing, hold repair (1,007 buffers; 29 minutes from synthesis)
     - -60.4
     - -10.361
     - -0.6
     - 0
     -
     -
     - about 11,000
     - closure.rst
   * - tree-base
     - f8269af, route-14's placement, flow c8ecd00, 4 threads
     - tree, its repair and global routing as committed, to compare with tree-trim
     - -60.4
     - -10.36
     -
     - 0
     -
     - 77,975
     -
     - closure.rst
   * - tree-trim
     - f8269af, route-14's placement, a branch trim after the SRAM feeds, 4 threads
     - tree, its repair and global routing (not adopted: spread 35.9 to 23.6 ps, worst path unchanged)
     - -57.1
     - -9.11
     -
     - 0
     -
     - 78,008
     -
     - closure.rst
   * - route-14
     - f8269af, route-14 global, flow c8ecd00 (seven passes), 14 threads
     - detailed route, 62.6 minutes, 28.7 GB at most
     -
     -
     -
     -
     - 18,399, 2,249, 1,334, 33, 2, 2 and 0 after the seven passes
     -
     -
     - closure.rst
   * - route-14 eco-1
     - f8269af, route-14, flow 75ad43e, 12 to 14 threads
     - ECO with the clock buffer steps (106 registers, 4 skew and 15 capture clock swaps), finish and GDS
     - -23.2
     - -0.597
     -
     -
     -
     - 77,969
     -
     - closure.rst
   * - signoff-7
     - f8269af, route-14 eco-1, -j 10, sign-off 1.6d
     - whole sign-off run (13 min 40 s): SIGNOFF FAIL, 23 passed; routing, drc and lvs pass; hold -7.1 ps at FF and -3.0 ps at TT, clock pin slew 84.7 ps at TT
     - -23.2
     - -0.597
     - -7.1
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 77,969
     - 10,857
     - closure.rst
   * - route-14 eco-2
     - f8269af, route-14, flow 13cb6a8, 12 threads
     - ECO with parasitics read before the constraints and hold at SS, TT and FF (41 hold swaps), finish and GDS
     - -23.2
     - -0.597
     - -1.7
     -
     -
     - 77,969
     -
     - closure.rst
   * - signoff-8
     - f8269af, route-14 eco-2, -j 10, sign-off 1.6d
     - whole sign-off run (about 14 minutes): SIGNOFF FAIL, 23 passed; routing, drc and lvs pass with nothing left under their pending rows; clock pin slew 84.7 ps at TT
     - -23.2
     - -0.597
     - -2.0
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 77,969
     - 10,857
     - closure.rst
   * - tree-slew
     - f8269af, route-14's placement, ``repair_clock_nets -max_wire_length 50`` after the tree builder, 4 threads
     - tree stage only (stopped there: registers 317.0 to 392.1 ps, past the 350 ps limit)
     -
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - tree-cluster
     - f8269af, route-14's placement, sink clusters of at most 10 and 30 um, 4 threads
     - tree stage only (the same tree as route-14's, 1,617 buffers below the gates)
     -
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - signoff-9
     - f8269af, route-14 eco-2, pending rows of the release, -j 12, sign-off 1.6d
     - whole sign-off run (13 min 35 s): SIGNOFF OPEN, 26 passed; open: slack, clocks
     - -23.2
     - -0.597
     - -2.0
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 77,969
     - 10,857
     - closure.rst
   * - tree-leaf
     - f8269af, route-14's placement, leaf nets split at 40 um of register spread, 4 threads
     - tree, its repair and global routing (not adopted: clock pin slew at TT 86.4 ps, 1 pin over, but insertion 353.5 ps and skew 90.9 ps at SS)
     - -56.4
     - -9.98
     - +4.8
     - 0
     -
     -
     -
     - closure.rst
   * - tree-move
     - f8269af, route-14's placement, timing clusters on the gate clones, two far leaf buffers moved to their registers, input-port hold margin, 8 threads
     - tree, its repair and global routing (clusters adopted; the move not: the moved leaves' farthest registers 65 um away, 343.4 ps at SS and 61.5 ps of slew at TT; skew 80.0 ps at SS); 1,597 hold cells in the database against route-14's 1,283
     - -35.6
     - -6.78
     - -0.9
     - 0
     -
     -
     -
     - closure.rst
   * - tree-cut
     - f8269af, as tree-move with the two far leaves cut into parts and a 30 ps setup margin in the repair after the tree, 8 threads
     - tree, its repair and global routing (not adopted: a third leaf of the same gate, 59 um from its farthest register, read 122.8 ps of slew at TT and 355.9 ps of insertion at SS; the margin swapped 1,165 cells to faster flavours, and hold repair stopped at -4.6 ps on global routes)
     - -28.1
     - -2.54
     - -4.6
     - 0
     -
     -
     -
     - closure.rst
   * - route-15 global
     - f8269af, route-14's placement (the same database again at 14 threads), timing clusters, seven leaves with a register over 50 um away cut into parts, input-port hold margin, 14 threads
     - tree, its repair and global routing (not taken on: the cut leaves' parent net carried 41.5 fF and 53 ps of wire, and their registers came at 369.5 ps at SS, skew 102.6 ps; detailed routing stopped at its start)
     - -35.5
     - -6.99
     - +1.7
     - 0
     -
     -
     -
     - closure.rst
   * - tree-box
     - f8269af, route-14's placement, timing clusters, the two leaf buffers with a register over 70 um away moved to the middle of their registers' box as BUFx12f, input-port hold margin, 6 threads
     - tree, its repair and global routing (leaf move adopted: no register clock pin over 60 ps at TT, the largest at an SRAM pin; insertion 266.0 to 335.3 ps at SS, skew 69.4 ps at SS, 47.8 ps at TT and 41.9 ps at FF; worst path from the gate's own branch into clone 5)
     - -43.4
     - -8.57
     - +9.1
     - 0
     -
     -
     -
     - closure.rst
   * - tree-rebalance
     - f8269af, route-16's tree, a branch balance by whole delay stages on global routes toward the median branch midpoint, 5 threads
     - global routing (not adopted: midpoints 287.7 to 329.0 ps against a median of 306.3 ps, no stage added or removed; the worst paths' skew lies within branches)
     -
     -
     -
     - 0
     -
     -
     -
     - closure.rst
   * - grt-setup16
     - f8269af, copy of route-16's global routes, setup repair at SS alone in a session of its own, 1 thread
     - trial (not adopted: 8 min 40 s of repair gained 6.4 ps on the worst path, the lane's cost registers, and 5.06 ns of TNS)
     - -37.0
     - -3.51
     -
     - 0
     -
     -
     -
     - closure.rst
   * - route-16 global
     - f8269af, route-14's placement again (floorplan to placement rerun, the same database), flow bf2ed62, 14 threads
     - tree with timing clusters and the two far leaf buffers moved (BUFx12f), its repair, global routing with the input hold margin (1,127 hold cells added, 1,546 in all)
     - -43.4
     - -8.569
     - +9.1
     - 0
     -
     -
     -
     - closure.rst
   * - route-16
     - f8269af, route-16 global, flow bf2ed62 (seven passes), 14 threads
     - detailed route, 55.1 minutes, 29.2 GB at most
     -
     -
     -
     -
     - 19,030, 2,417, 1,296, 59, 2, 2 and 0 after the seven passes
     -
     -
     - closure.rst
   * - route-16 eco
     - f8269af, route-16, flow bf2ed62, 14 threads
     - ECO (222 setup swaps, 64 faster registers, 2 skew and 19 capture clock swaps, 2 slew swaps, no hold swap), finish and GDS: -32.5 ps before it on its own extraction
     - -17.6
     - -0.147
     - +1.0
     -
     -
     - 78,194
     - 10,866
     - closure.rst
   * - signoff-10
     - f8269af, route-16 eco, release 1.3's pending rows, -j 10, sign-off 1.6d
     - whole sign-off run: SIGNOFF FAIL, 26 passed; clocks fail only because their pending row had nothing left to cover (clock pin slew 46.1 ps at TT); open: slack
     - -17.6
     - -0.147
     - +1.0
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 78,194
     - 10,866
     - closure.rst
   * - signoff-11
     - f8269af, route-16 eco, the slack row alone in pending, -j 10, sign-off 1.6d
     - whole sign-off run (about 14 minutes): SIGNOFF OPEN, 27 passed; open: slack
     - -17.6
     - -0.147
     - +1.0
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 78,194
     - 10,866
     - closure.rst
   * - tree-cluster400
     - f8269af, route-16's placement, flow bf2ed62 with the 200 worst paths to each endpoint for the timing clusters and clusters up to twice the cut size, 8 threads
     - tree, its repair and global routing (not adopted: 66,697 pairs, 675 joins, one clone of 309 registers holding the cost cone; launch inside it at 323.1 ps, skew 95.2 ps at SS, 15 clock pins over 60 ps at SS, SRAM pins included)
     - -50.7
     - -7.48
     - +5.3
     - 0
     -
     -
     -
     - closure.rst
   * - signoff-12
     - f8269af, route-16 eco, the slack row's reason given anew after tree-cluster400, -j 12, sign-off 1.6d
     - whole sign-off run (13.5 minutes): SIGNOFF OPEN, 27 passed; open: slack
     - -17.6
     - -0.147
     - +1.0
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 78,194
     - 10,866
     - closure.rst
   * - abc-period
     - f8269af, ``ABC_CLOCK_PERIOD_IN_PS`` at 700, 800 and 850, 4 threads each
     - synthesis (not adopted: netlists identical to the one at 1000; the stock speed script takes no delay target)
     - +3.8
     - 0.0
     - -12.4
     -
     -
     - 71,852
     - 9,232
     - closure.rst
   * - abc-target
     - f8269af, a copy of the speed script with ``&nf -D`` and ``dnsize -D`` at 650, 750 and 850 ps, 4 threads each
     - synthesis (not adopted: the lane's netlist identical to the stock script's; a target can relax a module but not tighten one path in it)
     - +3.8 (-0.7 at 850)
     - 0.0
     - -12.4
     -
     -
     - 71,852
     - 9,154 to 9,166
     - closure.rst
   * - synth-17
     - d410521, J costs and choice in ``rdoq_choice``, a module of their own, 12 threads
     - synthesis (about 5 minutes; the J registers 197.2 ps at worst, against 18.2 ps)
     - +59.8
     - 0.0
     - -12.4
     -
     -
     - 72,787
     - 9,337
     - closure.rst
   * - route-17 global
     - d410521, flow ef273f2, 12 threads
     - placement (+20.9 ps at ideal clocks, 73,034 cells, 24.54% SLVT, 50.3%), tree and its repair (0.0 ps on placement estimates), global routing; the detailed route stopped after five minutes (placement estimates read -0.05 ps on the same database, 18.5 ps better on average over the 3,000 worst endpoints)
     - -41.9
     - -8.571
     - +0.4
     - 0
     -
     -
     -
     - closure.rst
   * - grt-vt17
     - d410521, copy of route-17's global routes, flavour swaps alone at SS in a session of their own, 8 threads
     - trial (adopted as a flow step: 1,190 swaps, 4 endpoints under 0, SLVT 27.15% of 75,789 cells)
     - -12.2
     - -0.015
     -
     - 0
     -
     -
     -
     - closure.rst
   * - route-18 global
     - d410521, route-17's tree, flow 0a55eee, 14 threads
     - global routing with 989 flavour swaps for setup ahead of the hold repair (1,363 hold cells after it, SLVT 26.88% of 75,804 cells)
     - -12.0
     - -0.020
     - +0.4
     - 0
     -
     -
     -
     - closure.rst
   * - route-18
     - d410521, route-18 global, flow 0a55eee (seven passes), 14 threads
     - detailed route, 53.8 minutes
     -
     -
     -
     -
     - 18,849, 2,009, 1,381, 22, 5, 5 and 0 after the seven passes
     -
     -
     - closure.rst
   * - route-18 eco
     - d410521, route-18, flow 0a55eee, 14 threads
     - ECO (1 setup swap, 1 slew swap), finish and GDS: -1.3 ps before it on its own extraction; die 224.64 x 140.4 um (13 pitches)
     - +5.8
     - 0.0
     - +3.9
     -
     -
     - 75,804
     - 10,684
     - closure.rst
   * - signoff-13
     - d410521, route-18 eco, slack row removed, -j 12, sign-off 1.6d
     - whole sign-off run (about 14 minutes): SIGNOFF FAIL, 26 passed; failed: electrical (16 load pins of one net up to 3.9 ps over 320 ps at FF), goals (die 31,539 um2 against 26,874); slack passed
     - +5.8
     - 0.0
     - +3.9
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 75,804
     - 10,684
     - closure.rst
   * - eco-load18
     - d410521, copy of route-18's ECO database, hold step with the load swap, 3 threads
     - trial (adopted: 56 loads of the 102-load net to R, worst load slew 323.9 to 315.0 ps at FF, no pin over the limit; setup and hold unchanged)
     - +5.8
     - 0.0
     - +3.9
     -
     -
     -
     -
     - closure.rst
   * - route-19 global
     - d410521, flow 7486481 (the outline set at RTL freeze), 14 threads
     - floorplan (54.08%), placement (+21.7 ps at ideal clocks, 73,456 cells, 24.45% SLVT), tree and its repair (+0.4 ps on placement estimates), global routing with 810 flavour swaps (-44.5 ps before them) and the hold repair
     - -30.9
     - -0.305
     - +5.5
     - 0
     -
     -
     -
     - closure.rst
   * - route-19
     - d410521, route-19 global, flow 7486481 (seven passes), 14 threads
     - detailed route, 63.7 minutes
     -
     -
     -
     -
     - 18,307, 2,041, 1,206, 42, 9, 9 and 0 after the seven passes
     -
     -
     - closure.rst
   * - route-19 eco
     - d410521, route-19, flow 7486481, 14 threads
     - ECO (84 setup swaps, 1 faster register, 2 slower capture clock buffers, 1 slew swap, 1 hold swap), finish and GDS: -27.4 ps before it on its own extraction
     - +2.3
     - 0.0
     - +2.1
     -
     -
     - 76,130
     - 10,718
     - closure.rst
   * - signoff-14
     - d410521, route-19 eco, no pending row, -j 10, sign-off 1.6d
     - whole sign-off run (about 14 minutes): SIGNOFF PASS, 28 passed
     - +2.3
     - 0.0
     - +2.1
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 76,130
     - 10,718
     - closure.rst
   * - signoff-14 release
     - d410521, route-19 eco, ``--release``, -j 8, sign-off 1.6d
     - the release run on the same GDS (about 14 minutes): SIGNOFF PASS, 29 passed, the recorded figures compared
     - +2.3
     - 0.0
     - +2.1
     -
     - 0 routing violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 76,130
     - 10,718
     - closure.rst
   * - route-20 global
     - d410521, flow 4da41a9, ``make signoff`` on a clean checkout, 14 threads
     - synthesis (72,050 cells), floorplan (54.08%), placement (+21.7 ps at ideal clocks), tree and its repair (+0.4 ps on placement estimates), global routing with 810 flavour swaps and the hold repair
     - -30.9
     - -0.305
     - +5.5
     - 0
     -
     -
     -
     - clean_signoff.rst
   * - route-20
     - d410521, route-20 global, flow 4da41a9 (seven passes), 14 threads
     - detailed route, 59 minutes
     -
     -
     -
     -
     - 18,202, 2,136, 1,445, 49, 43, 9 and 9 after the seven passes
     -
     -
     - clean_signoff.rst
   * - route-20 eco
     - d410521, route-20, flow 4da41a9, 14 threads
     - ECO (79 setup swaps, 1 faster register, 2 slower capture clock buffers, 1 faster slew driver and 70 slower loads, 1 hold swap), finish and GDS: -31.3 ps before it on its own extraction
     - +2.9
     - 0.0
     - +5.2
     -
     -
     - 76,130
     - 10,718
     - clean_signoff.rst
   * - signoff-15
     - d410521, route-20 eco, first call of ``make signoff`` (4da41a9), pending: the loop row, -j 14, sign-off 1.6d
     - whole sign-off run (719 s): SIGNOFF FAIL, 27 passed, failed: routing
     - +2.9
     - 0.0
     - +5.2
     -
     - 2 routing rule violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 76,130
     - 10,718
     - clean_signoff.rst
   * - route-20 fix
     - d410521, route-20, second call of ``make signoff`` (55335a8, route-fix stage in the chain), 14 threads
     - rerouting of the 5 signal nets of the last router report: stopped in its third pass on DRT-1231; no database written
     -
     -
     -
     -
     - 917 and 855 after the first two passes
     -
     -
     - clean_signoff.rst
   * - signoff-16
     - d410521, route-20 eco, third call of ``make signoff`` (826612a), pending: the loop and routing rows, -j 14, sign-off 1.6d
     - whole sign-off run (717 s): SIGNOFF OPEN, 27 passed, open: routing; then every project check
     - +2.9
     - 0.0
     - +5.2
     -
     - 2 routing rule violations, 0 drc markers outside stock rules, 0 lvs shorts or opens
     - 76,130
     - 10,718
     - clean_signoff.rst
