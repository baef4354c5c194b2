Runs
====

Each row is one run of the flow at the SS corner, with 5% derates and 35 ps
of setup uncertainty. The clock is ideal until the clock tree is built, and
hold, overflow and DRC are given once routing exists. Hold is at the FF
corner. Area is the core's. Figures marked sign-off are the ``signoff``
command's own, from extracted parasitics; DRC is the router's marker count
after the last pass.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - core area (um2)
     - record
   * - slice-1
     - ``sb_slice``, 64 tokens
     - flow before e87a46d
     - placement and repair
     - -2.99
     - -7.39
     - not timed
     - not routed
     - not routed
     - 9,555
     - slice_first_place
   * - slice-2
     - ``sb_slice``, 64 tokens
     - flow before e87a46d
     - placement and repair
     - -3.79
     - -90.66
     - not timed
     - not routed
     - not routed
     - 7,646
     - slice_first_place
   * - slice-3
     - ``sb_slice``, 64 tokens
     - e87a46d
     - placement and repair
     - +2.35
     - 0
     - not timed
     - not routed
     - not routed
     - 7,646
     - slice_first_place
   * - slice-4
     - ``sb_slice``, 80 tokens
     - b59dfd4
     - placement and repair
     - +5.06
     - 0
     - not timed
     - not routed
     - not routed
     - 8,468
     - cell_count
   * - slice-5
     - ``sb_slice``, 80 tokens
     - RTL of b163b91, flow before e6a9773
     - routed, GDS, sign-off without the function checks
     - -12.7 (sign-off)
     - -21.4 (sign-off, 4 endpoints)
     - -3.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - slice_first_route
   * - slice-6
     - ``sb_slice``, 80 tokens
     - RTL of b163b91 (unchanged at 197f431), flow of e6a9773
     - routed, GDS, whole sign-off
     - +7.0 (sign-off)
     - 0
     - +0.25 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - slice_first_route
   * - slice-7
     - ``sb_slice``, 80 tokens
     - RTL of 197f431, flow of b83e7a2
     - routed, GDS, whole sign-off
     - +7.3 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - slice_first_route
   * - slice-8
     - ``sb_slice``, 80 tokens
     - RTL of 197f431, slice stages of ee38f61
     - routed, GDS, whole sign-off (SIGNOFF PASS)
     - +7.3 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - top_route
   * - slice-9
     - ``sb_slice``, 80 tokens
     - RTL of 197f431, slice stages of 3687251
     - routed, GDS, whole sign-off (SIGNOFF PASS)
     - +8.7 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - slice_clock_skew
   * - slice-10
     - ``sb_slice``, 80 tokens
     - RTL of 197f431, slice stages of bd0499b (finish of 41762e9)
     - routed, GDS, whole sign-off (SIGNOFF PASS)
     - +7.8 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - slice_clock_skew
   * - slice-11
     - ``sb_slice``, 80 tokens
     - ``make signoff`` from a clean clone of bed7958 (register-file landings of one cut)
     - routed, GDS, whole sign-off (recorded and release runs)
     - +7.8 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - drc_m4w3
   * - slice-12
     - ``sb_slice``, 80 tokens
     - spare fabric of facfc0e, reserve on the paths from the free-token count
     - routed, GDS, whole sign-off (own output folder)
     - +6.5 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - spare_fabric
   * - slice-13
     - ``sb_slice``, 80 tokens
     - ``make signoff`` from a clean clone of fd55ec3, route repair and later again at 19c6ff3 (release 1.1)
     - routed, GDS, whole sign-off (recorded run)
     - +5.6 (sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - spare_fabric
   * - slice-14
     - ``sb_slice``, 80 tokens
     - ``make signoff`` from a clean clone of 7b50bad, route repair again at d62052d and 285578b (release 1.1); products byte for byte those of slice-13
     - routed, GDS, whole sign-off (recorded and release runs)
     - +5.6 (sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - spare_fabric
   * - top-1
     - ``gyrfalcon_sb``
     - RTL of b59dfd4, flow before 6c6c365
     - placement and repair
     - -226.48
     - -14,236.26
     - not timed
     - not routed
     - not routed
     - 101,552
     - top_first_place
   * - top-3
     - ``gyrfalcon_sb``
     - RTL of b59dfd4, flow before 6c6c365
     - placement and repair
     - +2.54
     - 0
     - not timed
     - not routed
     - not routed
     - 101,552
     - top_first_place
   * - top-4
     - ``gyrfalcon_sb``
     - 6c6c365
     - placement and repair
     - +4.42
     - 0
     - not timed
     - not routed
     - not routed
     - 101,552
     - top_first_place
   * - top-5
     - ``gyrfalcon_sb``
     - RTL of 197f431, flow of e6a9773
     - clock tree, stopped during its repair
     - not reached
     - not reached
     - not timed
     - not routed
     - not routed
     - 101,552
     - top_first_route
   * - top-6
     - ``gyrfalcon_sb``
     - RTL of 197f431, flow of 279e891
     - clock tree repair, legalization failed
     - not reached
     - not reached
     - 1,284 endpoints
     - not routed
     - not routed
     - 101,552
     - top_first_route
   * - top-7
     - ``gyrfalcon_sb``
     - 620ec69
     - clock tree repair, legalization failed
     - not reached
     - not reached
     - 1,363 endpoints
     - not routed
     - not routed
     - 101,552
     - top_first_route
   * - top-8
     - ``gyrfalcon_sb``
     - bb6354b
     - clock tree and repair; global route stopped in pin access
     - +31.4 (estimated)
     - 0
     - -74.9 at FF (estimated, not repaired)
     - not routed
     - not routed
     - 101,552
     - top_first_route
   * - top-9
     - ``gyrfalcon_sb``
     - 32ee267 (stages up to routing on c39102a)
     - routed, GDS, whole sign-off
     - -9.8 (sign-off)
     - -12.8 (sign-off)
     - -17.6 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - top_route
   * - top-10c
     - ``gyrfalcon_sb``
     - trial of the spine trunk on top-9's placement and slice-8's views (a working state before 7754432)
     - clock tree and repair
     - -44.2 (estimated)
     - -1,898.9 (estimated)
     - +9.6 at FF after 547 hold buffers (estimated)
     - not routed
     - not routed
     - 101,552
     - top_clock_tree
   * - top-10e
     - ``gyrfalcon_sb``
     - trial of the spine trunk on top-9's placement and slice-8's views (7754432)
     - clock tree, repair and global route
     - +40.9 after the tree, +10.2 after global route before hold repair (estimated)
     - 0
     - +9.6 at FF after 5 hold buffers (estimated)
     - 0
     - not routed
     - 101,552
     - top_clock_tree
   * - top-11
     - ``gyrfalcon_sb``
     - ae1e9b0, on slice-9's views
     - routed, route repair, GDS, whole sign-off
     - met in sign-off with 68 clock nets partly annotated; +8.9 in the flow's timing of a copy with those nets renamed
     - 0
     - -0.4 at FF (sign-off); +2.0 at FF on the renamed copy
     - 0
     - 0
     - 101,552
     - top_clock_tree
   * - top-12
     - ``gyrfalcon_sb``
     - bd0499b, on slice-10's views
     - routed, clock balance on the extracted wires, route repair, GDS, sign-off stopped after ``slack``
     - +27.1 (flow, after the repair); sign-off's figure not kept
     - 0
     - -6.4 at SS, -2.8 at FF (sign-off, input ports)
     - 0
     - 0
     - 101,552
     - top_clock_tree
   * - top-13
     - ``gyrfalcon_sb``
     - 689e998, top-12 from the route repair
     - route repair from the balanced copy, GDS, sign-off ``slack``, ``clocks`` and ``electrical``
     - +38.4 (sign-off)
     - 0
     - -3.0 at SS, -2.3 at FF (sign-off, input ports)
     - 0
     - 0
     - 101,552
     - top_clock_tree
   * - top-14
     - ``gyrfalcon_sb``
     - 99ae4fe, top-12 from the route repair
     - route repair with the SDC read after the extraction, GDS, whole sign-off (recorded and release runs)
     - +38.4 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - top_clock_tree
   * - eco-top-1
     - ``gyrfalcon_sb``, ECO revision
     - ECO top of a4d523c: top-14's layout around eco-slice-6
     - GDS, views, whole sign-off (recorded and release runs)
     - +38.4 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - eco_slice
   * - top-15
     - ``gyrfalcon_sb``
     - ``make signoff`` from a clean clone of bed7958, on slice-11's views
     - routed, clock balance, route repair, GDS, whole sign-off (recorded and release runs)
     - +38.4 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - drc_m4w3
   * - top-16
     - ``gyrfalcon_sb``
     - spare fabric of e362df9 on slice-12's views; global route again at fd55ec3
     - placement, clock tree, global route with repair (stopped at RSZ-3006 at e362df9); stopped in detailed routing at fd55ec3
     - -0.9 (global route)
     - -2.3
     - +10.0 at FF (global route)
     - 0
     - not routed
     - 101,552
     - spare_fabric
   * - top-17
     - ``gyrfalcon_sb``
     - ``make signoff`` from a clean clone of fd55ec3, at d28242c from its floorplan on, on slice-13's views (release 1.1)
     - routed, clock balance, route repair, GDS, whole sign-off (recorded run: ``electrical`` fails)
     - +39.7 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - spare_fabric
   * - top-18
     - ``gyrfalcon_sb``
     - trial: flow of d62052d on a copy of top-17's build from global route on, on slice-13's views
     - global route, routed, clock balance, route repair, GDS; own clock targets (balance at FF 56.3 ps, a miss)
     - +1.8 (global route)
     - 0
     - +9.8 at FF (global route)
     - 0
     - 0
     - 101,552
     - spare_fabric
   * - top-19
     - ``gyrfalcon_sb``
     - trial: top-18 again from route repair with 0b8544b
     - routed, clock balance, route repair, GDS; own clock targets (balance 55.1 ps at FF, 43.4 ps at SS) and sign-off ``electrical`` alone (8 pins over)
     - +1.8 (global route)
     - 0
     - +9.8 at FF (global route)
     - 0
     - 0
     - 101,552
     - spare_fabric
   * - top-20
     - ``gyrfalcon_sb``
     - ``make signoff`` from a clean clone of 7b50bad: stages to detailed routing at d62052d, route repair and later at 285578b, on slice-14's views (release 1.1)
     - routed, clock balance, route repair, GDS, whole sign-off (recorded run: ``electrical`` fails on the stale pending row alone; release run SIGNOFF PASS)
     - +42.5 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - spare_fabric
   * - eco-top-2
     - ``gyrfalcon_sb``, ECO revision
     - ECO top of bed7958: top-15's layout around eco-slice-7, in the same ``make signoff``
     - GDS, views, whole sign-off (recorded and release runs)
     - +38.4 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - eco_slice
   * - eco-top-3
     - ``gyrfalcon_sb``, ECO revision
     - ECO top of d28242c: top-17's layout around eco-slice-10, in the same ``make signoff``
     - GDS, views, whole sign-off (recorded run: ``electrical`` fails)
     - +39.7 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - spare_fabric
   * - eco-top-4
     - ``gyrfalcon_sb``, ECO revision
     - ECO top of 285578b: top-20's layout around eco-slice-11, in the same ``make signoff``
     - GDS, views, whole sign-off (recorded run: ``electrical`` fails on the stale pending row alone; release run SIGNOFF PASS)
     - +42.5 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - spare_fabric
   * - eco-slice-1
     - ``sb_slice``, ECO revision
     - ECO script of db92477 on slice-8
     - ECO, routed, GDS, whole sign-off
     - -418 (sign-off)
     - not recorded
     - not recorded
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-2
     - ``sb_slice``, ECO revision
     - ECO script of 3880485 on slice-8
     - ECO, routed, GDS, whole sign-off
     - -365.3 (sign-off)
     - not recorded
     - +5.1 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-3
     - ``sb_slice``, ECO revision
     - ECO script of ae1e9b0 on slice-9
     - ECO, routed, GDS, whole sign-off
     - -296.7 (sign-off)
     - -457,400 over 2,175 endpoints (sign-off)
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-4
     - ``sb_slice``, ECO revision
     - ECO script and patches of 3295c81 on slice-9
     - ECO, routed, GDS, whole sign-off
     - +0.27 (sign-off)
     - 0 (sign-off)
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-5
     - ``sb_slice``, ECO revision
     - ECO script and patches of 3295c81 on slice-10
     - ECO, routed, GDS, whole sign-off (SIGNOFF FAIL on ``slack``)
     - -0.3 (sign-off)
     - -0.5 over 2 endpoints (sign-off)
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-6
     - ``sb_slice``, ECO revision
     - ECO stages of a4d523c on slice-10, with the threshold touch-up
     - ECO, touch-up, routed, GDS, whole sign-off (SIGNOFF PASS), release run
     - +5.2 (sign-off)
     - 0 (sign-off)
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-7
     - ``sb_slice``, ECO revision
     - ECO stages of bed7958 on slice-11, in the same ``make signoff``
     - ECO, touch-up (3 swaps), routed, GDS, whole sign-off (recorded and release runs)
     - +5.2 (sign-off)
     - 0 (sign-off)
     - +5.0 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-8
     - ``sb_slice``, ECO revision
     - ECO script of facfc0e on slice-12 (spares chosen as each gate was made)
     - ECO, routed; touch-up crashed
     - -67.0 (ECO stage)
     - not read
     - +5.1 at FF
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-9
     - ``sb_slice``, ECO revision
     - ECO script of 0c627e3 on slice-12 (spares mapped after the edits)
     - ECO, touch-up (319 swaps), routed, GDS, views
     - -56.2 before the touch-up, +2.0 after (ECO stage)
     - not read
     - +5.0 at FF
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-10
     - ``sb_slice``, ECO revision
     - ECO stages of d28242c on slice-13, in the same ``make signoff``
     - ECO, touch-up (307 swaps), routed, GDS, whole sign-off (recorded run)
     - +2.1 (sign-off)
     - 0 (sign-off)
     - +4.1 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-11
     - ``sb_slice``, ECO revision
     - ECO stages of d62052d on slice-14, in the same ``make signoff``; products byte for byte those of eco-slice-10
     - ECO, touch-up (307 swaps), routed, GDS, whole sign-off (recorded and release runs, SIGNOFF PASS)
     - +2.1 (sign-off)
     - 0 (sign-off)
     - +4.1 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-12
     - ``sb_slice``, ECO revision
     - ECO stages of the metal-only script (before d2e41d9) on a copy of slice-14, 4 threads
     - ECO from spares alone, routed, extracted
     - -19.0
     - -
     - +4.5 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-13
     - ``sb_slice``, ECO revision
     - second attempt on slice-14 (inverter input tied, far buffers toward their loads, hold flops by their source)
     - ECO from spares alone, routed, extracted
     - -30.2
     - -
     - +5.3 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-14
     - ``sb_slice``, ECO revision
     - third attempt on slice-14 (first gate by its source, NAND2 at the stage hold), 6 threads
     - ECO from spares alone, routed, extracted
     - -28.7
     - -
     - +5.2 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-15
     - ``sb_slice``, ECO revision
     - eco-slice-12's script again at f77942c on slice-14, 4 threads
     - ECO, routed, GDS, views, sign-off ``frozen`` and ``equiv`` (passed)
     - -19.0
     - -
     - +4.5 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - slice-15
     - ``sb_slice``
     - d2e41d9, stage hold reserve 105 ps, ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
     - GDS, recorded sign-off: SIGNOFF FAIL on ``electrical`` alone (one net at 0.404 ns)
     - +10.1 (sign-off)
     - 0 (sign-off)
     - +6.6 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-16
     - ``sb_slice``, ECO revision
     - ECO stages of dfa130c on slice-15, in the same make
     - ECO, routed, GDS, recorded sign-off: ``slack`` and ``electrical`` failed, ``frozen`` (0 cells) and ``equiv`` passed
     - -118.3 (sign-off)
     - -84,130 (sign-off)
     - -
     - -
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-17
     - ``sb_slice``, ECO revision
     - ECO stages of 521a09d on a copy of slice-15, 4 threads
     - ECO from spares alone, routed, extracted
     - -6.1
     - -
     - +6.6 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - slice-16
     - ``sb_slice``
     - route repair of 2b2a764 on a copy of slice-15, 8 threads
     - route repair, GDS, views, sign-off ``electrical`` and ``slack`` (passed)
     - +10.1 (sign-off)
     - 0 (sign-off)
     - +6.6 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-18
     - ``sb_slice``, ECO revision
     - ECO stages of 2b2a764 on slice-16, 4 threads
     - ECO from spares alone, routed, extracted, GDS, views
     - -8.9
     - -
     - +6.6 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-19
     - ``sb_slice``, ECO revision
     - ECO stages of f36b8ed on slice-16, 4 threads
     - ECO from spares alone, routed, extracted, GDS, views
     - -1.5
     - -
     - +6.6 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - slice-17
     - ``sb_slice``
     - 109eed6, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone
     - GDS, recorded sign-off: SIGNOFF PASS
     - +10.1 (sign-off)
     - 0 (sign-off)
     - +6.6 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-21
     - ``sb_slice``, ECO revision
     - ECO stages of 109eed6 on slice-17, in the same make
     - ECO, routed, GDS, recorded sign-off: ``slack`` failed alone, ``frozen`` (0 cells) and ``equiv`` passed
     - -53.7 (sign-off)
     - -12,940 (sign-off)
     - +6.6 at FF (sign-off)
     - -
     - 0
     - 8,468
     - eco_slice
   * - top-21
     - ``gyrfalcon_sb``
     - 109eed6, the same make
     - routed, clock balance, route repair, GDS, views; recorded sign-off running: ``slack`` and ``electrical`` passed, the rest not finished
     - +12.8 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - eco_slice
   * - eco-slice-22
     - ``sb_slice``, ECO revision
     - base-load buffers and a spacing rule on the nets routed again, on a copy of slice-17, 8 threads
     - stopped in detailed routing (1,552 violations in the second pass)
     - -
     - -
     - -
     - -
     - -
     - 8,468
     - eco_slice
   * - eco-slice-23
     - ``sb_slice``, ECO revision
     - base-load buffers, on a copy of slice-17, 8 threads
     - ECO from spares alone, routed, extracted
     - -44.8
     - -
     - +6.6 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-24
     - ``sb_slice``, ECO revision
     - clones within 5 um, base loads over 15 um on a buffer, on a copy of slice-17, 8 threads
     - ECO from spares alone, routed, extracted
     - -6.8
     - -
     - +6.4 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-25
     - ``sb_slice``, ECO revision
     - ECO stages of 953368a on a copy of slice-17, 8 threads
     - ECO from spares alone, routed, extracted, GDS, views, sign-off in its own folder
     - +8.7
     - -
     - +6.4 at FF
     - -
     - 0
     - 8,468
     - eco_slice
   * - slice-18
     - ``sb_slice``
     - 3481cb9, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone in an empty build folder (release 1.2)
     - GDS, views; recorded and release sign-off: SIGNOFF PASS
     - +10.1 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-26
     - ``sb_slice``, ECO revision
     - the same make
     - ECO from spares alone, GDS, views; recorded and release sign-off: SIGNOFF PASS
     - +8.7 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - -
     - 0
     - 8,468
     - eco_slice
   * - top-22
     - ``gyrfalcon_sb``
     - the same make
     - routed, clock balance, route repair, GDS, views; recorded and release sign-off: SIGNOFF PASS
     - +12.8 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - eco_slice
   * - eco-top-5
     - ``gyrfalcon_sb``, ECO revision
     - the same make; sign-off configuration of 2b567f0
     - the base top around eco-slice-26; recorded run at 3481cb9 failed ``frozen`` alone, recorded and release runs at 2b567f0: SIGNOFF PASS
     - +12.8 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - -
     - 0
     - 101,552
     - eco_slice
   * - top-23
     - ``gyrfalcon_sb``
     - 4a7321b and 7ceb124, trial in the project's build folder on top-22's route
     - clock balance with delay buffers at three taps, route repair, GDS; own clock targets only (the first route repair stopped with nets not routed)
     - -
     - -
     - -
     - -
     - 0
     - 101,552
     - top_clock_tree
   * - slice-19
     - ``sb_slice``
     - a8ca9ce, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone in an empty build folder, brought forward to 4a7321b, 7ceb124 and b71ba7e (release 1.2)
     - GDS, views; recorded and release sign-off: SIGNOFF PASS
     - +10.1 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - eco_slice
   * - eco-slice-27
     - ``sb_slice``, ECO revision
     - the same make
     - ECO from spares alone, GDS, views; recorded and release sign-off: SIGNOFF PASS
     - +8.7 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - -
     - 0
     - 8,468
     - eco_slice
   * - top-24
     - ``gyrfalcon_sb``
     - the same make, b71ba7e
     - routed, clock balance with 8 delay buffers, route repair, GDS, views; recorded and release sign-off: SIGNOFF PASS
     - +36.6 (sign-off)
     - 0
     - +3.1 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - top_clock_tree, eco_slice
   * - eco-top-6
     - ``gyrfalcon_sb``, ECO revision
     - the same make
     - the base top around eco-slice-27; recorded and release sign-off: SIGNOFF PASS
     - +36.6 (sign-off)
     - 0
     - +3.1 at FF (sign-off)
     - -
     - 0
     - 101,552
     - eco_slice
   * - slice-20
     - ``sb_slice`` at 1.0 ns
     - 22c44a5 to b5b8f1d, 8 threads
     - global route (trial: release 1.2's RTL at 1.0 ns)
     - -2.1
     - -4.1
     - +10.0 at FF
     - 0
     - not routed
     - 8,468
     - grade_1ghz
   * - top-26
     - ``gyrfalcon_sb`` at 1.0 ns, over release 1.2's slice views
     - 22c44a5 to b5b8f1d, 4 threads
     - global route (trial)
     - +4.9
     - 0
     - -10.3 at FF
     - 0
     - not routed
     - 101,552
     - grade_1ghz
   * - eco-slice-28
     - ``sb_slice``, ECO revision on slice-20's placement
     - 80d4612 (``ECO_PLACED=1``)
     - ECO from spares on the placed base, not routed
     - -6.7
     - -
     - +9.2 at FF
     - -
     - -
     - 8,468
     - grade_1ghz
   * - slice-21
     - ``sb_slice`` at 1.0 ns
     - the stage hold's required arrival
     - placement and repair
     - +10.5 (with the reserves)
     - 0
     - not timed
     - not routed
     - not routed
     - 8,468
     - grade_1ghz
   * - eco-slice-29
     - ``sb_slice``, ECO revision on slice-21's placement
     - the same
     - ECO on the placed base
     - -44.6
     - -
     - +8.9 at FF
     - -
     - -
     - 8,468
     - grade_1ghz
   * - slice-22
     - ``sb_slice`` at 1.0 ns
     - fast groups by ``request_mask``, 50 ps through the hold nets
     - placement and repair
     - +2.4 (with the reserves)
     - 0
     - not timed
     - not routed
     - not routed
     - 8,468
     - grade_1ghz
   * - eco-slice-30
     - ``sb_slice``, ECO revision on slice-22's placement
     - the same
     - ECO on the placed base
     - -10.3
     - -
     - +8.9 at FF
     - -
     - -
     - 8,468
     - grade_1ghz
   * - slice-23
     - ``sb_slice`` at 1.0 ns
     - 165 ps into ``write_valid_reg/D`` (dc7316b)
     - placement and repair
     - +2.4 (with the reserves)
     - 0
     - not timed
     - not routed
     - not routed
     - 8,468
     - grade_1ghz
   * - eco-slice-31
     - ``sb_slice``, ECO revision on slice-23's placement
     - dc7316b
     - ECO on the placed base
     - +1.4
     - 0
     - +8.9 at FF
     - -
     - -
     - 8,468
     - grade_1ghz
   * - slice-24
     - ``sb_slice`` at 1.0 ns
     - 6a548ea to f9f82aa, 8 threads
     - final, views; sign-off run at 1 GHz (timing passed, see grade_1ghz)
     - +1.1 (flow's extraction)
     - 0
     - +1.5 at FF (flow's extraction)
     - 0
     - 0
     - 8,468
     - grade_1ghz
   * - top-26
     - ``gyrfalcon_sb`` at 1.0 ns, over release 1.2's slice views
     - continued at 3db10c6 and f9f82aa, 4 threads
     - routed, SS and FF clock balance (44 delay buffers), route repair
     - -107.2 (return inputs)
     - -
     - +1.0 at FF
     - 0
     - 0
     - 101,552
     - grade_1ghz, top_clock_tree
   * - eco-slice-32
     - ``sb_slice``, ECO revision on slice-24
     - f9f82aa, ``make eco-synth eco-slice``
     - ECO from spares alone, routed, views
     - -217.6
     - -
     - -2.7 at FF
     - -
     - 0
     - 8,468
     - grade_1ghz
   * - slice-25
     - ``sb_slice`` at 1.111 ns
     - f799864, 8 threads
     - final, views; ``--only slack`` and the reserve target
     - +3.4 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - register_mend
   * - eco-slice-33
     - ``sb_slice``, ECO revision on slice-25
     - 36f21b6, then f882bd5 (route again in a new session)
     - ECO from spares alone, routed, views
     - -62.0
     - -
     - +5.8 at FF
     - -
     - 0
     - 8,468
     - register_mend
   * - top-27
     - ``gyrfalcon_sb`` at 1.111 ns, over slice-25's views
     - f882bd5, 8 threads
     - placement repair, stopped in legalization (DPL-0036)
     - -738.9 (``scan_en``)
     - -
     - -
     - -
     - -
     - 101,552
     - register_mend
   * - top-28
     - ``gyrfalcon_sb`` at 1.111 ns, over slice-25's views
     - b5e9bdd, both timing-driven passes virtual
     - placement repair, stopped in legalization (DPL-0036)
     - +17.6
     - -
     - -
     - -
     - -
     - 101,552
     - register_mend
   * - top-29
     - ``gyrfalcon_sb`` at 1.111 ns, over slice-25's views
     - b5e9bdd with the last timing-driven pass kept (d8e03db)
     - placement repair, stopped in legalization (DPL-0036)
     - +29.8
     - -
     - -
     - -
     - -
     - 101,552
     - register_mend
   * - top-30
     - ``gyrfalcon_sb`` at 1.111 ns, over slice-25's views
     - d8e03db, 4 threads, separate build
     - placement
     - +19.4
     - 0
     - -
     - -
     - -
     - 101,552
     - register_mend
   * - slice-26
     - ``sb_slice`` at 1.111 ns, route repair in two passes
     - d8e03db, 8 threads
     - final, views; recorded sign-off run SIGNOFF PASS
     - +5.5 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 0
     - 0
     - 8,468
     - register_mend
   * - eco-slice-34
     - ``sb_slice``, ECO revision on slice-26
     - 7fc9f5c, ``make eco-slice``
     - ECO from spares alone, routed, views; recorded sign-off run SIGNOFF PASS
     - +5.9 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - -
     - 0
     - 8,468
     - register_mend
   * - top-31
     - ``gyrfalcon_sb`` at 1.111 ns, over slice-26's views
     - 7fc9f5c, 8 threads
     - final, views; recorded sign-off run SIGNOFF PASS
     - +78.4 (sign-off)
     - 0
     - +0.5 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - register_mend
   * - eco-top-7
     - ``gyrfalcon_sb``, ECO revision: top-31 around eco-slice-34
     - 7fc9f5c, ``make eco-top``
     - views; recorded sign-off run SIGNOFF PASS
     - +78.4 (sign-off)
     - 0
     - +0.5 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - register_mend
   * - top-32
     - ``gyrfalcon_sb`` at 1.111 ns, balanced again after the first repair pass
     - 4726385, 8 threads, from top-31's route
     - final, views; sign-off run stopped after ``slack`` failed (hold -1.5 ps at SS on an input)
     - -
     - 0
     - -1.5 at SS (sign-off)
     - 0
     - 0
     - 101,552
     - register_mend
   * - eco-top-8
     - ``gyrfalcon_sb``, ECO revision: top-32 around eco-slice-34
     - 4726385, ``make eco-top``
     - views; own targets 17 of 17; sign-off run stopped (the same hold miss)
     - -
     - -
     - -
     - 0
     - -
     - 101,552
     - register_mend
   * - top-33
     - ``gyrfalcon_sb``, a third repair pass
     - 4726385 and a third pass, 8 threads
     - stopped in the third pass, which left the same net unmended
     - -
     - -
     - -
     - 0
     - -
     - 101,552
     - register_mend
   * - top-34
     - ``gyrfalcon_sb`` at 1.111 ns, two repair passes, second balance and hold ECO
     - 39d8b0c, 8 threads, from top-31's route
     - final, views; recorded sign-off run SIGNOFF PASS
     - +75.1 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - register_mend
   * - eco-slice-35
     - ``sb_slice``, ECO revision on slice-26, built again at 6 threads
     - 39d8b0c, ``make eco-top THREADS=6``
     - ECO from spares alone, routed, views; own targets 16 of 16; no sign-off run of its own
     - -
     - -
     - -
     - -
     - -
     - 8,468
     - register_mend
   * - eco-top-9
     - ``gyrfalcon_sb``, ECO revision: top-34 around eco-slice-35
     - 39d8b0c, ``make eco-top THREADS=6``
     - views; own targets 17 of 17; trial sign-off run SIGNOFF FAIL on ``levels`` alone
     - +75.1 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - register_mend
   * - eco-slice-36
     - ``sb_slice``, ECO revision on slice-26, eco-slice-34 built again at 8 threads
     - 39d8b0c, ``make eco-top``
     - ECO from spares alone, routed, views; final database byte for byte eco-slice-34's, GDS stream not; recorded and release sign-off runs SIGNOFF PASS (at 37ba607)
     - +5.9 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - -
     - 0
     - 8,468
     - register_mend
   * - eco-top-10
     - ``gyrfalcon_sb``, ECO revision: top-34 around eco-slice-36
     - 39d8b0c, ``make eco-top``
     - views; recorded and release sign-off runs SIGNOFF PASS (at 37ba607)
     - +75.1 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0
     - 101,552
     - register_mend

Run top-2 stopped in detailed placement and has no figures. The top's core
area includes the slices.
