Runs
====

One row for each layout run that decided something. Slack is at SS with 5% OCV and 25 ps setup
uncertainty, from the flow's own timer at the stage reached (ideal clocks before the tree). Overflow is
that of a trial global route. Utilization counts cells, taps and macros over the core. From the clock
tree on, the overflow is that of the flow's global route, hold is the worse corner (FF in every such
run), and a sign-off row gives the sign-off command's own figures for the run it judged.

``signoff.csv`` holds the main figures of each level's last recorded sign-off run. The sign-off command
writes it when run with ``--record``, and its record check holds every later run to it within 2%. Every
row comes from run rel3 (``make signoff SIGNOFF_RECORD=--record``), on the slice with gated readies and
the area recovery; run rel4 wrote the same figures again and added the slices' coverage and mutant
figures, which the command does not record.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - slice-p1
     - slice
     - before 4465488
     - placement
     - +19.4
     - 0
     - n/a
     - 888
     - n/a
     - 56% of 110.16 x 118.8 um
     - `slice placement <slice_placement.rst>`_
   * - slice-p2
     - slice
     - before 4465488
     - placement
     - +46.3
     - 0
     - n/a
     - 0
     - n/a
     - 55%
     - `slice placement <slice_placement.rst>`_
   * - slice-p3
     - slice
     - before 4465488
     - placement
     - +0.8
     - 0
     - n/a
     - 3,573
     - n/a
     - 61%
     - `slice placement <slice_placement.rst>`_
   * - slice-p4
     - slice
     - before 4465488
     - placement
     - +23.6
     - 0
     - n/a
     - 3
     - n/a
     - 61%
     - `slice placement <slice_placement.rst>`_
   * - slice-p5
     - slice
     - before 4465488
     - placement
     - -7.9
     - n/a
     - n/a
     - 1
     - n/a
     - 61%
     - `slice placement <slice_placement.rst>`_
   * - slice-p6
     - slice
     - 4465488
     - placement
     - +6.5
     - 0
     - -8.9
     - 3
     - n/a
     - 61.1%
     - `slice placement <slice_placement.rst>`_
   * - slice-p7
     - slice
     - a7365e9 with uncommitted changes
     - placement
     - +29.8
     - 0
     - n/a
     - 0
     - n/a
     - 52.5% of 126.9 x 118.8 um
     - `slice outline <slice_outline.rst>`_
   * - slice-p8
     - slice
     - a7365e9
     - placement
     - +51.3
     - 0
     - -7.7
     - 0
     - n/a
     - 53.1% of 125.712 x 118.8 um
     - `slice outline <slice_outline.rst>`_
   * - slice-r1
     - slice
     - after a39f98b
     - global route
     - +15.1
     - 0
     - +10.0
     - 3
     - n/a
     - 53% (after the tree)
     - `slice clock tree and routing <slice_route.rst>`_
   * - slice-r2
     - slice
     - after a39f98b
     - GDS
     - +35.3
     - 0
     - +9.5
     - 1
     - 0
     - 53.8%
     - `slice clock tree and routing <slice_route.rst>`_
   * - slice-s1
     - slice
     - after a39f98b
     - sign-off of slice-r2
     - +38.6
     - 0
     - +9.2
     - n/a
     - 0
     - 53.8%
     - `slice sign-off <slice_signoff.rst>`_
   * - slice-r3
     - slice
     - after a39f98b
     - GDS
     - +22.2
     - 0
     - +11.4
     - 1
     - 0
     - 53.7%
     - `slice clock tree and routing <slice_route.rst>`_
   * - slice-s2
     - slice
     - after a39f98b
     - sign-off of slice-r3, three groups
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53.7%
     - `slice sign-off <slice_signoff.rst>`_
   * - slice-s3
     - slice
     - after 45c16bb
     - sign-off of slice-r3
     - +29.6
     - 0
     - +10.4
     - n/a
     - 0
     - 53.7%
     - `slice sign-off <slice_signoff.rst>`_
   * - slice-r4
     - slice
     - 735a108
     - GDS, outline 127.44 x 118.8 um
     - +14.0
     - 0
     - n/a
     - n/a
     - 0
     - 53.0%
     - `slice outline <slice_outline.rst>`_
   * - slice-s4
     - slice
     - 735a108
     - sign-off of slice-r4, SIGNOFF PASS
     - +19.6
     - 0
     - +8.4
     - n/a
     - 0
     - 52.96%
     - `slice outline <slice_outline.rst>`_
   * - top-p1
     - top
     - b6ddd84
     - placement
     - -936.7
     - -251,783
     - n/a
     - n/a
     - n/a
     - 75.1% with slices
     - `top placement <top_placement.rst>`_
   * - top-p3
     - top
     - b6ddd84
     - placement
     - -1,601.4
     - -558,739
     - +15.4
     - 6.1% of the die over 100%
     - n/a
     - 75.1% with slices
     - `top placement <top_placement.rst>`_
   * - top-p5
     - top
     - uncommitted scripts, before 45c16bb
     - placement + repair
     - -1,124.2
     - -186,263
     - n/a
     - n/a
     - n/a
     - n/a
     - `top fences <top_fences.rst>`_
   * - top-p8
     - top
     - uncommitted scripts, before 45c16bb
     - placement + repair
     - +30.8
     - 0
     - n/a
     - 14.5% of the die over 100%
     - n/a
     - 79.8%
     - `top fences <top_fences.rst>`_
   * - top-p9
     - top
     - uncommitted scripts, before 45c16bb
     - placement + repair
     - -95.3
     - -1,106
     - n/a
     - 10.3%
     - n/a
     - 77%
     - `top fences <top_fences.rst>`_
   * - top-p10
     - top
     - 45c16bb, whose scripts its record describes
     - placement + repair
     - +26.3
     - 0
     - +7.5
     - 10.5%, peak 161%
     - n/a
     - 77.5% of 291.168 x 307.26 um
     - `top fences <top_fences.rst>`_
   * - top-p11
     - top
     - after 56cb2d0
     - placement + repair, routed slice views
     - +27.6
     - 0
     - +10.6
     - 10.4%, peak 130%
     - n/a
     - 78%
     - `top clock tree and routing <top_route.rst>`_
   * - top-c1
     - top
     - after 56cb2d0
     - clock tree on top-p11
     - -128.2
     - -4,343
     - +1.4
     - n/a (pin access failed)
     - n/a
     - 78%
     - `top clock tree and routing <top_route.rst>`_
   * - top-p12
     - top
     - after 56cb2d0
     - placement + repair
     - +37.0
     - 0
     - +7.6
     - 10.5%, peak 143%
     - n/a
     - 78%, 68,719 um2
     - `top clock tree and routing <top_route.rst>`_
   * - top-r1
     - top
     - after 56cb2d0
     - clock tree; global route failed
     - -67.3 (tree)
     - -615 (tree)
     - +1.6 (tree)
     - failed
     - n/a
     - 78%, 68,990 um2
     - `top clock tree and routing <top_route.rst>`_
   * - top-r2
     - top
     - after 56cb2d0
     - global route
     - -266.4
     - -82,560
     - -24.4
     - 31 tracks
     - n/a
     - 78%
     - `top clock tree and routing <top_route.rst>`_
   * - top-r3
     - top
     - after 56cb2d0
     - global route, stopped
     - -954
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top clock tree and routing <top_route.rst>`_
   * - top-r4
     - top
     - after 56cb2d0
     - global route
     - -185.1
     - -75,796
     - -2.1
     - 25 tracks
     - n/a
     - 78%, 69,039 um2 of 291.168 x 307.26 um
     - `top clock tree and routing <top_route.rst>`_
   * - top-p13
     - top
     - after 56cb2d0
     - placement + repair, rows in the column channel
     - +37.8
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - `top clock tree and routing <top_route.rst>`_
   * - top-r5
     - top
     - after 56cb2d0
     - global route
     - -151.1
     - -15,104
     - -26.4
     - 1,333 tracks
     - n/a
     - n/a
     - `top clock tree and routing <top_route.rst>`_
   * - top-p14
     - top
     - after 56cb2d0
     - placement + repair to 100 ps of margin
     - +41.1
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - `top clock tree and routing <top_route.rst>`_
   * - top-r6
     - top
     - after 56cb2d0
     - GDS
     - -42.2
     - -230
     - +4.8
     - 15 tracks
     - 0 (router)
     - 78%, 69,130 um2 of 291.168 x 307.26 um
     - `top clock tree and routing <top_route.rst>`_
   * - top-s1
     - top
     - after 56cb2d0
     - sign-off of top-r6, partial
     - -64.1
     - -400.3
     - +5.7
     - n/a
     - not reported
     - 78%
     - `top sign-off <top_signoff.rst>`_
   * - top-r7
     - top
     - before d9949b3
     - global route, old slice
     - -202.6
     - n/a
     - +9.8
     - n/a
     - n/a
     - 78%, 291.168 x 307.26 um
     - `top timing closure <top_closure.rst>`_
   * - top-r8
     - top
     - before d9949b3
     - clock tree
     - -12.3
     - n/a
     - -85.8
     - n/a
     - n/a
     - 78.1% of 294.624 x 307.26 um
     - `top timing closure <top_closure.rst>`_
   * - top-r12
     - top
     - d9949b3
     - GDS, route ECO
     - +1.2
     - 0
     - +10.1
     - 90 edges
     - 0 (router)
     - n/a
     - `top timing closure <top_closure.rst>`_
   * - top-r13
     - top
     - 65036ac
     - GDS, slew stage
     - +0.5
     - 0
     - +10.1
     - n/a
     - 0 (router)
     - n/a
     - `top timing closure <top_closure.rst>`_
   * - top-s2
     - top
     - 65036ac
     - sign-off of top-r13, stopped after ir
     - -9.3
     - -9.3
     - -3.0
     - n/a
     - not reported
     - n/a
     - `top timing closure <top_closure.rst>`_
   * - top-r14
     - top
     - 1004898
     - GDS, margin and slew stages
     - +13.4
     - 0
     - +10.1
     - n/a
     - 0 (router)
     - n/a
     - `top timing closure <top_closure.rst>`_
   * - top-s3
     - top
     - 1004898
     - sign-off of top-r14
     - +13.0
     - 0
     - +2.1
     - n/a
     - not reported
     - n/a
     - `top timing closure <top_closure.rst>`_
   * - grid-1
     - top
     - 9d51eb7, 3849239
     - drop analysis of grids on top-r14
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst node 10.7 to 11.1 mV (1.54 to 1.59%)
     - `top supply grid <top_grid.rst>`_
   * - top-r15
     - top
     - 9d51eb7
     - detailed route, stopped
     - -0.2 (tree)
     - n/a
     - +10.1 (tree)
     - 103 edges
     - 133 (router, pass 28)
     - n/a
     - `top timing closure <top_closure.rst>`_
   * - top-r16
     - top
     - 3849239, dbfd6e5
     - GDS, all route stages
     - +20.6
     - 0
     - +5.5
     - 12 edges
     - 0 (router)
     - n/a
     - `top timing closure <top_closure.rst>`_
   * - top-s4
     - top
     - dbfd6e5
     - sign-off of top-r16, stopped after lvs and crossings failed
     - n/a
     - n/a
     - n/a
     - n/a
     - not reported
     - n/a
     - `top sign-off <top_signoff.rst>`_
   * - top-s5
     - top
     - 594f732
     - sign-off of top-r16, GDS with own via names
     - +16.5
     - 0
     - +7.6
     - n/a
     - 1305 markers of M4.W.3, all on RAM pins inside the slices
     - n/a
     - `top sign-off <top_signoff.rst>`_
   * - flat-3
     - both
     - 594f732
     - flat timing of top-s5 and slice-s4
     - +26.2
     - 0
     - +7.65
     - n/a
     - n/a
     - n/a
     - `flat timing <flat_timing.rst>`_
   * - targets-3
     - both
     - 594f732
     - targets beside sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 of 15 items failed
     - `targets <targets.rst>`_
   * - top-s6
     - top
     - a9e029e
     - sign-off of top-r16 with the pending row of M4.W.3
     - +16.5
     - 0
     - +7.6
     - n/a
     - same 1305 markers, on the pending list: SIGNOFF OPEN
     - n/a
     - `top sign-off <top_signoff.rst>`_
   * - pads-1
     - slice
     - 4959e6f
     - GDS, trial of 72 nm pads on the RAM rails (taken out in e628e1b)
     - +22.5
     - 0
     - +10.7
     - n/a
     - 0; deck M4.W.3 on the slice GDS 0, against 3,552 on slice-r4's
     - 52.9%
     - `slice grid pads <slice_grid_pads.rst>`_
   * - pads-s1
     - slice
     - 4959e6f
     - sign-off of pads-1, drc, lvs, grid, power, ir, routing and antenna only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged, 29,722 stock markers
     - n/a
     - `slice grid pads <slice_grid_pads.rst>`_
   * - pads-2
     - slice
     - ea225b3
     - GDS, RAM grid with its own M5 straps at 1.296 um and one-row rail vias (dropped: four more
       supply pins a net, the top's grid step stopped)
     - +9.8
     - 0
     - n/a
     - n/a
     - 0; deck M4.W.3 on the slice GDS 0
     - 53%
     - `slice grid pads <slice_grid_pads.rst>`_
   * - pads-3
     - slice
     - b447654
     - GDS, one-row rail vias and 96 twin straps over the RAMs, 3,768 cuts on the rails
     - +17.4
     - 0
     - n/a
     - n/a
     - 0; deck M4.W.3 on the slice GDS 0, against 3,552 on clean3's
     - 53%
     - `slice grid pads <slice_grid_pads.rst>`_
   * - slice-s6
     - slice
     - b447654
     - sign-off of pads-3 with ``--record``
     - +25.2
     - 0
     - +6.6
     - n/a
     - 0 judged, 30,705 stock markers
     - 53.25% (sign-off's count)
     - `slice grid pads <slice_grid_pads.rst>`_
   * - top-s8
     - top
     - ec0643f
     - layout on slice-s6's views and sign-off with ``--record``
     - +18.8
     - 0
     - +8.9
     - n/a
     - 0 judged (no M4.W.3 marker), 335,983 stock markers: SIGNOFF PASS
     - 90,526 um2 die
     - `slice grid pads <slice_grid_pads.rst>`_
   * - top-c2
     - top
     - a0323f0
     - tree stage of top-r16 again
     - -6.2
     - -11.5
     - +4.0
     - n/a
     - n/a
     - 78%
     - `top clock tree balance <top_clock_tree.rst>`_
   * - top-c3
     - top
     - trial on a0323f0, channel fence lifted
     - tree stage
     - +2.5
     - 0
     - +10.0
     - n/a
     - n/a
     - 78%
     - `top clock tree balance <top_clock_tree.rst>`_
   * - top-c4
     - top
     - dac0621
     - detailed route, no route ECO stages
     - -5.6 (global route)
     - -5.6
     - -0.1 (global route)
     - 7 edges
     - 0 (router)
     - 78%
     - `top clock tree balance <top_clock_tree.rst>`_
   * - mutants-1
     - slice
     - 6d03985
     - proof of a mutant that the bench catches, which must fail: a difference found, target failed as it must (134 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `slice mutant proofs <slice_mutant_proofs.rst>`_
   * - mutants-2
     - slice
     - 6d03985
     - proofs of the two surviving mutants: both undecided in 900 s each, target failed (1,703 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `slice mutant proofs <slice_mutant_proofs.rst>`_
   * - thru-0
     - top
     - 6d03985
     - top bench, workload, one window of 2,000 to 20,000 cycles, seeds 1 to 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,964 to 3,994 lookups per 1,000 cycles at 2,000 cycles, 3,024 to 3,027 at 20,000
     - `top throughput window <top_throughput_window.rst>`_
   * - thru-1
     - top
     - a33402f
     - top bench, workload, mean of 16 windows of 2,000 cycles from empty caches, seeds 1 to 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,979 to 3,987 lookups per 1,000 cycles, every seed over 3,960
     - `top throughput window <top_throughput_window.rst>`_
   * - thru-2
     - top
     - copy of a33402f, each lane held in 1 cycle of 100
     - design, bench and goals of the sign-off command
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - goal failed as it should, 3,947 against at least 3,960
     - `top throughput window <top_throughput_window.rst>`_
   * - thru-3
     - top
     - 97bbaec
     - top bench, workload, 16 windows of 2,400 cycles from the start of the load, lanes every 100 cycles,
       seeds 1 to 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,592 in the first 100 cycles, about 3,995 at cycle 300 and 3,980 from cycle 1,300; no EVICT
     - `top throughput window <top_throughput_window.rst>`_
   * - thru-4
     - top
     - 97bbaec
     - top bench, workload, mean of 8 windows of 2,000 cycles from empty caches, seeds 1 to 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,974 to 3,985 lookups per 1,000 cycles, every seed over 3,960
     - `top throughput window <top_throughput_window.rst>`_
   * - eco-f2
     - top
     - c8737be
     - function checks of the ECO design on a patched copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO function checks <eco_function.rst>`_
   * - eco-f4
     - slice
     - 94eb33d
     - function checks of the ECO design on a patched copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO function checks <eco_function.rst>`_
   * - eco-f5
     - slice
     - 08e9683
     - function checks of the ECO design, patch rebased
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO function checks <eco_function.rst>`_
   * - eco-f6
     - top
     - 08e9683
     - function checks of the ECO design, patch rebased
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO function checks <eco_function.rst>`_
   * - eco-f7
     - slice
     - f9872ae, but for two comments of the generators
     - function checks of the ECO design, late change rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO function checks <eco_function.rst>`_
   * - eco-f8
     - top
     - f9872ae
     - function checks of the ECO design, late change rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO function checks <eco_function.rst>`_
   * - eco-f9
     - slice
     - f9872ae
     - function checks of the ECO design, late change rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO function checks <eco_function.rst>`_
   * - eco-f10
     - slice
     - c995f07
     - function checks of the ECO design, cases of the further review added
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `ECO function checks <eco_function.rst>`_
   * - slice-s5
     - slice
     - 83951e3
     - sign-off, slice built from RTL in an empty build folder
     - +19.6
     - 0
     - +8.35
     - n/a
     - 0
     - 52.96%
     - `whole sign-off runs <whole_signoff.rst>`_
   * - top-s7
     - top
     - 83951e3
     - sign-off with ``--record``, top built from RTL beside slice-s5
     - +22.9
     - 0
     - +9.7
     - n/a
     - 1,286 markers of M4.W.3, on the pending list: SIGNOFF OPEN
     - 90,526 um2 die
     - `whole sign-off runs <whole_signoff.rst>`_
   * - clean3
     - both
     - 25955df
     - ``make signoff`` from a clean checkout: both levels, sign-off and own checks
     - +19.6 slice, +22.9 top
     - 0
     - +8.35 slice, +9.7 top
     - n/a
     - slice 0; top 1,286 markers of M4.W.3, on the pending list
     - as slice-s5 and top-s7
     - `whole sign-off runs <whole_signoff.rst>`_
   * - eco-r2
     - slice
     - 83951e3
     - ECO patch and five timing rounds, stopped at extraction
     - -156.3
     - n/a
     - +6.1
     - n/a
     - 2,993
     - n/a
     - `slice ECO <slice_eco.rst>`_
   * - eco-r3
     - slice
     - before 22ccab0, first part of its decision patch
     - ECO patch proved, not laid out
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `slice ECO <slice_eco.rst>`_
   * - eco-r4
     - slice
     - before 22ccab0
     - ECO routed and repaired, 7.67% of instances
     - +8.1
     - 0
     - +14.0
     - n/a
     - 0
     - n/a
     - `slice ECO <slice_eco.rst>`_
   * - eco-r6
     - slice
     - before 6fc4631
     - ECO routed, both proofs failed
     - -64.1
     - n/a
     - +0.3
     - n/a
     - 0
     - n/a
     - `slice ECO <slice_eco.rst>`_
   * - eco-r7
     - slice
     - before 6fc4631
     - ECO routed and proved, 5.14% of instances
     - +10.3
     - 0
     - +10.0
     - n/a
     - 0
     - n/a
     - `slice ECO <slice_eco.rst>`_
   * - eco-r8
     - slice
     - 6fc4631
     - ECO routed and proved, 4.97% of instances
     - +3.6
     - 0
     - +8.7
     - n/a
     - 0
     - n/a
     - `slice ECO <slice_eco.rst>`_
   * - eco-s1
     - slice
     - 6546802
     - sign-off of eco-r8, SIGNOFF OPEN (instance share)
     - +16.9
     - 0
     - +8.7
     - n/a
     - 0
     - 53.93%
     - `slice ECO <slice_eco.rst>`_
   * - eco-r9
     - slice
     - 5655024
     - rebuilt ECO (eco-l1) routed, threshold swaps and one round
     - -154.7
     - n/a
     - +0.97
     - n/a
     - 0
     - n/a
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-r10
     - slice
     - before f266500
     - rebuilt ECO (eco-l2) routed, threshold swaps and one round
     - -112.3
     - n/a
     - +6.1
     - n/a
     - 0
     - n/a
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-r11
     - slice
     - before f266500
     - rebuilt ECO (eco-l3) routed, threshold swaps and one round
     - -135.3
     - n/a
     - +5.2
     - n/a
     - 0
     - n/a
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-r12
     - slice
     - f266500
     - rebuilt ECO (eco-l4) routed, threshold swaps and one round
     - -69.6
     - n/a
     - +2.8
     - n/a
     - 0
     - n/a
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-r13
     - slice
     - c5818fe
     - rebuilt ECO (eco-l4) routed and repaired, 1.68% of instances
     - +2.22
     - 0
     - +10.65
     - n/a
     - 0
     - cell area +49.2 um2
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-t1
     - top
     - 30c5592
     - sign-off of the frozen top with the ECO slice, SIGNOFF OPEN (drc tool row, slice open)
     - +16.7
     - 0
     - +9.7
     - n/a
     - 1,286 (M4.W.3, tool)
     - 79.2% with slices
     - `top with the ECO slice <top_eco.rst>`_
   * - flat-e1
     - both
     - 68a1352
     - flat timing of eco-s1 and eco-t1, PASS
     - +16.9
     - 0
     - +8.7
     - n/a
     - n/a
     - n/a
     - `top with the ECO slice <top_eco.rst>`_
   * - targets-e1
     - both
     - 68a1352
     - targets of eco-s1 and eco-t1, slice utilization 53.93% missed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53.93% (slice)
     - `top with the ECO slice <top_eco.rst>`_
   * - slice-d2
     - slice
     - 83951e3
     - drc alone, another draw of 36 windows (seed 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (PASS)
     - n/a
     - `whole sign-off runs <whole_signoff.rst>`_
   * - slice-d3
     - slice
     - 83951e3
     - drc alone, another draw of 36 windows (seed 3)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (PASS)
     - n/a
     - `whole sign-off runs <whole_signoff.rst>`_
   * - top-d2
     - top
     - 83951e3
     - drc alone, another draw of 186 windows (seed 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,016 markers of M4.W.3, all on the nested RAM pins; no other rule
     - n/a
     - `whole sign-off runs <whole_signoff.rst>`_
   * - flat-4
     - both
     - 41c8a10
     - flat timing of slice-s6 and top-s8, both modes, SS and FF
     - +18.83
     - 0
     - +8.89
     - n/a
     - n/a
     - n/a
     - `slice grid pads <slice_grid_pads.rst>`_
   * - targets-4
     - both
     - 41c8a10
     - ``make check-targets`` on slice-s6 and top-s8, 15 of 15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53.25% (slice)
     - `slice grid pads <slice_grid_pads.rst>`_
   * - eco-r14
     - slice
     - c007cc0
     - rebuilt ECO on the slice with twin straps; a closed-slice cell moved
     - -18.9, then +1.6 after a last threshold pass
     - n/a
     - +0.76
     - n/a
     - 0
     - 1.92% of instances
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-r15
     - slice
     - d55ce19
     - held cells LOCKED through every round
     - -14.4
     - n/a
     - +4.3
     - n/a
     - 0
     - 2.06% of instances, missed
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-r16
     - slice
     - aa6d3f5
     - held cells put back before legalizing; slew over the limit at 4 pins
     - +0.76
     - n/a
     - +9.1
     - n/a
     - 0
     - 1.93% of instances
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-r17
     - slice
     - d8d1aba
     - a last round for slew after the threshold pass
     - -9.1
     - n/a
     - +5.96
     - n/a
     - 0
     - 1.93% of instances
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-s2
     - slice
     - d8d1aba
     - sign-off of eco-r17: FAIL on a stale pending row alone
     - +9.0
     - 0
     - +5.1
     - n/a
     - 0 judged
     - 1.93%
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-t2
     - top
     - 41c8a10
     - top with eco-r17: slack fails, the slice view's minimum period 9.6 ps over
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-r18
     - slice
     - 3b02e61
     - the slew round before the last threshold pass
     - +1.28
     - 0
     - +5.02
     - n/a
     - 0
     - 1.93% of instances, cell area +55.5 um2
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-s3
     - slice
     - 3b02e61
     - sign-off of eco-r18 with ``--record``: SIGNOFF PASS
     - +15.1
     - 0
     - +4.9
     - n/a
     - 0 judged
     - 1.90% by the sign-off's count
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-s4
     - slice
     - 3b02e61
     - eco-s3 again with its own output folder, for the record: SIGNOFF PASS
     - +15.1
     - 0
     - +4.9
     - n/a
     - 0 judged
     - 1.90% by the sign-off's count
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-t3
     - top
     - 3b02e61
     - top with eco-r18 beside eco-s3: power, ir and levels could not read the slice's report
     - slack check passed
     - 0
     - n/a
     - n/a
     - 0 judged
     - n/a
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - eco-t4
     - top
     - 3b02e61
     - top with eco-r18 after eco-s3, with ``--record``: SIGNOFF PASS
     - +15.0
     - 0
     - +8.9
     - n/a
     - 0 judged, 336,518 stock markers
     - 90,526 um2 die
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - flat-e2
     - both
     - 3b02e61
     - flat timing of eco-s3 and eco-t3, both modes, SS and FF
     - +9.96
     - 0
     - +4.90
     - n/a
     - n/a
     - n/a
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - targets-e2
     - both
     - 3b02e61
     - ``make check-targets-eco``, 14 of 15: slice utilization 53.63% missed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 53.63% (slice)
     - `rebuilt late change <slice_eco_rtl.rst>`_
   * - rel1
     - both
     - fbcfe02
     - ``make signoff`` from a clean checkout, release 1.0: slice, ECO slice and top with the ECO slice
       SIGNOFF PASS, top SIGNOFF FAIL on a mutant check whose bench the sign-off command could not start
     - +25.2 slice, +18.8 top; ECO +15.1 slice, +15.0 top
     - 0
     - +6.6 slice, +8.9 top; ECO +4.9 slice, +8.9 top
     - n/a
     - 0 judged at every level
     - 53.25% slice; ECO slice 53.63%, missed
     - `whole sign-off runs <whole_signoff.rst>`_
   * - rel1-top2
     - top
     - fbcfe02
     - the top's sign-off again on rel1's build: SIGNOFF PASS, 30 passed
     - +18.8
     - 0
     - +8.9
     - n/a
     - 0 judged
     - as rel1
     - `whole sign-off runs <whole_signoff.rst>`_
   * - rel1-d3, rel1-d4, rel1-d5
     - top, slice
     - fbcfe02
     - drc alone on rel1's layout with seeds 3 (top), 4 and 5 (slice): all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged in 186 and 2 x 36 windows
     - as rel1
     - `whole sign-off runs <whole_signoff.rst>`_
   * - top-r17
     - top
     - 9eb34e2 with the route ECO of a54e55c
     - layout from RTL to GDS, route ECO without the repair's rounds for limits
     - +14.6
     - 0
     - +9.5
     - n/a
     - 0
     - 56,788 placed cells, 9,532.7 um2
     - `top repair after routing <top_repair.rst>`_
   * - top-s9
     - top
     - as top-r17
     - slack and electrical checks alone on top-r17: both passed
     - +17.2
     - 0
     - +8.9
     - n/a
     - n/a
     - as top-r17
     - `top repair after routing <top_repair.rst>`_
   * - before-c3, before-r1
     - both
     - 25955df, fbcfe02
     - layout rebuilds to GDS without sign-off (before-r1 with the ECO slice), for the area by class and
       stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52.96% and 53.25% slice; ECO slice 53.63%
     - `area before the recovery <area_before.rst>`_
   * - reset-1
     - slice
     - 9425b67
     - routed, the readies gated by rst_n, eight threads
     - +29.3
     - 0
     - +9.9
     - n/a
     - 0
     - 52.93% (7,734 um2)
     - `slice ports at reset edges <port_reset.rst>`_
   * - reset-s1
     - slice
     - 9425b67
     - whole sign-off of reset-1 before the pending rows: 25 passed; bench, coverage, mutants and gatesim failed on run test=reset
     - +35.4
     - 0
     - +9.9
     - n/a
     - n/a
     - as reset-1
     - `slice ports at reset edges <port_reset.rst>`_
   * - reset-e1
     - slice (ECO)
     - 9425b67
     - the late change as an ECO on reset-1, four threads: 536 cells added, 2 removed, 1.99%
     - -1.2
     - -1.8
     - +8.8
     - n/a
     - 0
     - 53.31% (7,790 um2)
     - `slice ports at reset edges <port_reset.rst>`_
   * - reset-es1
     - slice (ECO)
     - 9425b67
     - slack and electrical checks alone on reset-e1: both passed
     - +1.5
     - 0
     - +9.0
     - n/a
     - n/a
     - as reset-e1
     - `slice ports at reset edges <port_reset.rst>`_
   * - reset-f1
     - slice (ECO)
     - de5caa2
     - frozen check alone on reset-e1, with the two removed cells excused: passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as reset-e1
     - `slice ports at reset edges <port_reset.rst>`_
   * - reset-t1
     - top
     - 9425b67
     - routed on reset-1's views, eight threads
     - +24.1
     - 0
     - +10.1
     - n/a
     - 0
     - 79% (flow)
     - `slice ports at reset edges <port_reset.rst>`_
   * - reset-ts1
     - top
     - 9425b67
     - slack and electrical checks alone on reset-t1: both passed
     - +34.0
     - 0
     - +8.9
     - n/a
     - n/a
     - as reset-t1
     - `slice ports at reset edges <port_reset.rst>`_
   * - rel2
     - both
     - a9e1c87
     - ``make signoff`` from a clean checkout, stopped after the top's sign-off: slice OPEN, ECO slice
       OPEN on its second sign-off at 39b931e, top FAIL on drc M4.W.5 (906 markers on the twin straps'
       M4 pads)
     - +35.5 (slice), +34.0 (top)
     - 0
     - +8.9
     - n/a
     - 906 (top)
     - 52.92% slice; 56,837 placed cells at the top
     - `whole sign-off runs <whole_signoff.rst>`_
   * - rel3
     - both
     - 0fe9e24
     - ``make signoff`` from a clean checkout (2 h 29 min 34 s): every level OPEN, the slices on the
       locked bench's reset-edge check, the tops on levels; own checks and both hand-off sets passed
     - +35.5 (slice), +1.5 (ECO slice), +34.0 (top)
     - 0
     - +8.9
     - n/a
     - 0
     - 52.92% slice, 53.31% ECO slice; 56,837 placed cells at the top
     - `whole sign-off runs <whole_signoff.rst>`_
   * - reset-old
     - slice
     - b51b778 with the two slice RTL files of 81c209c
     - bench check alone, the locked bench's reset-edge check on the RTL before the gate: FAIL at run
       test=reset, cycle 1548, "lk 1/0 up 1/1", the other 10 runs passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `slice ports at reset edges <port_reset.rst>`_
   * - rel4
     - both
     - b51b778
     - ``make signoff`` from a clean checkout (2 h 35 min 35 s): SIGNOFF PASS at every level, own checks
       and both hand-off sets passed; layout equal to rel3's
     - +35.5 (slice), +1.5 (ECO slice), +34.0 (top)
     - 0
     - +8.9
     - n/a
     - 0
     - 52.92% slice, 53.31% ECO slice; 56,837 placed cells at the top
     - `whole sign-off runs <whole_signoff.rst>`_
   * - rel4-d3, rel4-d4, rel4-d5
     - top, slice
     - b51b778
     - drc alone on rel4's layout with seeds 3 (top), 4 and 5 (slice): all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged in 186 and 2 x 36 windows
     - as rel4
     - `whole sign-off runs <whole_signoff.rst>`_
   * - de-1
     - top
     - f8236de
     - the dirty EVICT bench on the closed and ECO designs' RTL: PASS on both; the planted fault fails it
       (9 errors) and 15 of 15 one-line mutants of the dirty EVICT's credit rule are caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `dirty EVICTs against the pending credits <dirty_evict.rst>`_
