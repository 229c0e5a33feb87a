=============
Run table
=============

Every run that decided something, at the slow corner in ``func`` mode unless
stated. Placement runs use ideal clocks, 5% OCV and 30 ps setup uncertainty,
with scan flops swapped in. Overflow comes from global
routing and DRC from sign-off's decks. Areas are standard-cell areas. Figures that cross the
register-file macros rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - ``synth-bank-1``
     - rmu_bank
     - before ceee332
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,550
     - 4,331
     - bank-place.rst
   * - ``place-bank-1``
     - rmu_bank
     - before ceee332
     - placement
     - -155.3
     - -19,127
     - -4.4
     - 
     - 
     - 23,615
     - 3,652
     - bank-place.rst
   * - ``place-bank-2``
     - rmu_bank
     - ceee332
     - placement
     - -51.6
     - -4,796
     - -4.5
     - 
     - 
     - 
     - 
     - bank-place.rst
   * - ``synth-bank-2``
     - rmu_bank
     - 8301f57
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,340
     - 
     - inbuf-depth.rst
   * - ``synth-bank-depth10``
     - rmu_bank
     - 8301f57, INBUF_DEPTH 10
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,109
     - 
     - inbuf-depth.rst
   * - ``place-bank-3``
     - rmu_bank
     - 8301f57
     - placement
     - +79.4
     - 0
     - -4.2
     - 
     - 
     - 20,594
     - 
     - bank-place.rst
   * - ``synth-top-2``
     - rmu
     - 8301f57
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,810
     - 1,652
     - top-place.rst
   * - ``place-top-1``
     - rmu
     - ceee332
     - placement
     - -1,553.6
     - 
     - -1,204.5
     - 
     - 
     - 17,876
     - 2,879
     - top-place.rst
   * - ``place-top-2``
     - rmu
     - 8301f57
     - placement
     - -74.6
     - -395.3
     - -8.7
     - 
     - 
     - 16,751
     - 
     - top-place.rst
   * - ``place-top-3``
     - rmu
     - 8301f57, credit pins of B2 and B3 under their banks
     - placement
     - -41.8
     - -224.1
     - -8.8
     - 
     - 
     - 16,694
     - 2,367
     - top-place.rst
   * - ``mutants-rmu-1``
     - rmu
     - d965ba9
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``mutants-rmu-2``
     - rmu
     - 8301f57
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``mutants-rmu-3``
     - rmu
     - 8301f57, bench of the next commit
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``route-bank-1``
     - rmu_bank
     - 8301f57, flow of 906a45e
     - GDS
     - +15.7 at global route
     - 0
     - +6.5
     - 0
     - 0 (router)
     - 24,274 placed
     - 3,811
     - route.rst
   * - ``signoff-bank-2``
     - rmu_bank
     - 8301f57, flow of 906a45e
     - full sign-off
     - +26.3
     - 0
     - -0.9 (FF)
     - 
     - pass
     - 19,673 logic
     - 3,811
     - signoff.rst
   * - ``bank-gatesim``
     - rmu_bank
     - 8301f57, bench of 65cbcb6
     - gatesim
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff.rst
   * - ``place-top-4``
     - rmu
     - 8301f57, flow of 906a45e
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``cts-top-1``
     - rmu
     - 8301f57, flow of 906a45e
     - clock tree
     - -168.2
     - -1,785
     - +1.5
     - 
     - 
     - 
     - 
     - route.rst
   * - ``grt-top-1``
     - rmu
     - 8301f57, flow of 906a45e
     - global route (stopped)
     - 
     - 
     - 
     - 437,137
     - 
     - 
     - 
     - route.rst
   * - ``flat-cts-1``
     - both
     - 8301f57
     - flat timing
     - -264.7
     - -54,765
     - -54.5
     - 
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-cts-1``
     - rmu
     - 8301f57, flow of 65cbcb6
     - function, structure, crossings
     - 
     - 
     - 
     - 
     - 
     - 11,802 synthesized
     - 
     - signoff.rst
   * - ``cts-top-2``
     - rmu
     - 8301f57, flow of ea5235d
     - clock tree
     - -104.0
     - -2,058
     - +3.8
     - 
     - 
     - 
     - 
     - route.rst
   * - ``grt-top-2``
     - rmu
     - 8301f57, flow of ea5235d
     - global route (stopped)
     - 
     - 
     - 
     - 261,124
     - 
     - 
     - 
     - route.rst
   * - ``flat-cts-2``
     - both
     - 8301f57
     - flat timing
     - -262.1
     - -27,702
     - -6.4
     - 
     - 
     - 
     - 
     - route.rst
   * - ``scan-top-cts``
     - rmu
     - 8301f57, flow of ea5235d
     - scan shift, 36 chains
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-cts-3``
     - rmu
     - 8301f57, config of ea5235d
     - crossings
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff.rst
   * - ``signoff-bank-3``
     - rmu_bank
     - ce1b1bc, flow of 5769d13
     - sign-off, all checks
     - +8.8
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 19,673
     - 3,959
     - signoff.rst
   * - ``rtl-skid-2``
     - rmu
     - c2f2a73
     - design and bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``place-top-11``
     - rmu
     - c2f2a73, flow of 3d97f9f
     - placement, 0-iteration global route
     - 
     - 
     - 
     - 153,471
     - 
     - 13,980
     - 
     - route.rst
   * - ``cts-top-11``
     - rmu
     - c2f2a73, flow of 3d97f9f
     - clock tree
     - -21.1
     - -37
     - +4.2
     - 
     - 
     - 
     - 
     - route.rst
   * - ``flat-cts-11``
     - both
     - c2f2a73, flow of 3d97f9f
     - flat timing, func and shift at SS
     - -271.7
     - -13,639
     - -34.5
     - 
     - 
     - 
     - 
     - route.rst
   * - ``cts-top-13``
     - rmu
     - c2f2a73, flow of this record
     - clock tree (taps on every bank pin, kept)
     - -29.2
     - -180
     - +0.1
     - 
     - 
     - 
     - 
     - route.rst
   * - ``flat-cts-13``
     - both
     - c2f2a73, flow of this record
     - flat timing, func at SS
     - -93.0
     - -8,980
     - -8.2
     - 
     - 
     - 
     - 
     - route.rst
   * - ``grt-top-11``
     - rmu
     - c2f2a73, flow of 3d97f9f
     - global route, 30 iterations without convergence
     - 
     - 
     - 
     - not read
     - 
     - 
     - 
     - route.rst
   * - ``scan-top-cts-13``
     - rmu
     - c2f2a73, flow of 5102e6e
     - scan shift, 36 chains (482 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``rtl-last-1``
     - rmu
     - c425898
     - design and bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``signoff-bank-4``
     - rmu_bank
     - c425898, flow of f035956
     - sign-off, all checks
     - +10.5
     - 0
     - +7.7
     - 
     - pass
     - 19,673
     - 3,775.8
     - signoff.rst
   * - ``top-5``
     - rmu
     - c425898, flow of f035956 (trial, bank-3 views)
     - global route, 30 rounds, stopped
     - -12.1 (tree)
     - -25.7
     - +8.0
     - not read
     - 
     - 
     - 
     - route.rst
   * - ``top-6``
     - rmu
     - c425898, flow of f035956
     - global route, 30 rounds; repair stopped
     - -1,800 (before repair)
     - -128,163
     - -358.3
     - 1,474
     - 
     - 
     - 
     - route.rst
   * - ``top-7``
     - rmu
     - c425898, trial (pins between straps, port buffers in line)
     - global route, 15 rounds, stopped
     - -28.7 (tree)
     - -79.2
     - +2.8
     - 3,527 (gcells, 15 rounds)
     - 
     - 
     - 
     - route.rst
   * - ``top-8``
     - rmu
     - c425898, flow of 70b16a9
     - global route, 5 rounds, and repair; detailed route stopped in its second round (1,795 violations)
     - -82.7
     - -2,625.3
     - +2.6
     - 2,426
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-cts-6``
     - rmu
     - c425898, flow of f035956
     - sign-off, all checks, after the tree
     - 
     - 
     - 
     - 
     - not run
     - 
     - 3,817.3
     - signoff.rst
   * - ``bank-5``
     - rmu_bank
     - c425898, flow of 9b8ba22
     - detailed route; no database written
     - +5.3 (global route)
     - 0
     - +6.0
     - 
     - 
     - 
     - 
     - route.rst
   * - ``bank-6``
     - rmu_bank
     - c425898, flow of c502814
     - detailed route (0 violations) and the ECO's first version
     - +3.6 (ECO extraction)
     - 0
     - +4.4
     - 
     - fail (patches dropped)
     - 
     - 3,828.1
     - route.rst
   * - ``signoff-bank-6``
     - rmu_bank
     - c425898, flow of c502814
     - sign-off, all checks
     - +0.8
     - 0
     - +9.0
     - 
     - fail
     - 19,673
     - 3,828.1
     - signoff.rst
   * - ``top-9``
     - rmu
     - c425898, flow of c502814 (bank-6 views)
     - placement, tree; stopped at global route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``bank-7``
     - rmu_bank
     - c425898, flow of 3a64ba3
     - ECO rerun, finish, views
     - +3.6 (ECO extraction)
     - 0
     - +4.4
     - 
     - 
     - 
     - 3,828.1
     - route.rst
   * - ``signoff-bank-7``
     - rmu_bank
     - c425898, flow of 3a64ba3
     - sign-off, all checks
     - +0.8
     - 0
     - +9.0
     - 
     - pass
     - 19,673
     - 3,828.1
     - signoff.rst
   * - ``top-10``
     - rmu
     - c425898, flow of 3a64ba3 (bank-7 views)
     - global route, 5 rounds, and repair; detailed route running
     - -84.8
     - -1,561.8
     - -8.1
     - 2,001
     - 
     - 
     - 
     - route.rst
   * - ``signoff-bank-8``
     - rmu_bank
     - c425898, flow of 3a64ba3
     - sign-off, all checks, recorded: SIGNOFF PASS
     - +0.8
     - 0
     - +9.0
     - 
     - pass
     - 19,673
     - 3,828.1
     - signoff.rst
   * - ``top10-cts-crossings``
     - rmu
     - c425898, flow of 3a64ba3
     - sign-off crossings only, after the tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff.rst
   * - ``bank-8``
     - rmu_bank
     - c425898, flow of 3a64ba3, clean build folder
     - synthesis to views; views released (5ad239c)
     - +3.6 (ECO extraction)
     - 0
     - +4.4
     - 
     - 
     - 
     - 3,828.1
     - route.rst
   * - ``signoff-bank-9``
     - rmu_bank
     - c425898, flow of 3a64ba3
     - sign-off, all checks, recorded: SIGNOFF PASS
     - +0.8
     - 0
     - +9.0
     - 
     - pass
     - 19,673
     - 3,828.1
     - signoff.rst
   * - ``top-11``
     - rmu
     - c425898, flow of 5ad239c (bank-8's released views)
     - detailed route (57 violations), finish and GDS without the ECO
     - -84.8 (global route)
     - -1,561.8
     - -8.1
     - 2,001
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-11``
     - rmu
     - c425898, flow of 5ad239c
     - sign-off, all checks, recorded, on top-11's final database
     - -70.2
     - 
     - -3.2 (FF)
     - 
     - fail (8 markers)
     - 
     - 
     - signoff.rst
   * - ``flat-final-11``
     - both
     - c425898
     - flat timing, final netlists and SPEFs of top-11 and bank-8, every mode at SS and FF
     - -209.2 (shift, SS)
     - 
     - -24.3 (shift, SS)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``ir-bumps-11``
     - rmu
     - c425898, flow of 419dd05 (bumps.tcl)
     - signoff run --only ir on top-11's final database with each rail's bumps on its own 50 um lattice: 5.07% VDD, 5.49% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``ir-grid-a`` to ``ir-grid-d``
     - rmu
     - c425898
     - signoff run --only ir on top-11's routes with scratch supply grids (a: top-11's grid, b: 2 um M8 and M9 straps, c: b with M7 at 2.7 um, d: b with pad straps at 67%), one or three feed points a strap: 5.07, 2.37, 2.05; with three points 2.06 (b), 1.79 (c), 1.61 and 1.73 on VSS (d), in percent on VDD
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``top-12``
     - rmu
     - c425898, trial flows ending in 419dd05
     - global route and repair on the flow of 11b2f6a (M7 south and north pins, empty channels, leaf buffers moved, new grid); earlier trials stopped on EST-0104 after a scratch clock balance and read 11,655 overflows with the margins closed; then detailed route (55 violations, 5,833 s), finish and GDS without the ECO (flow of 79516f3, equal to 11b2f6a up to the ECO)
     - -67.6
     - -938.0
     - -15.6
     - 2,106
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-12``
     - rmu
     - c425898, flow of 79516f3
     - sign-off on top-12's final database without the ECO (stage noeco12), stopped at 2,138 s to free memory: routing, drc, clocks and mutants not reported; IR 1.648% VDD, 1.785% VSS; 2 LVS shorts
     - -99.5
     - 
     - -18.2
     - 
     - not run
     - 
     - 
     - route.rst
   * - ``flat-final-12``
     - both
     - c425898
     - flat timing, top-12's final netlist and SPEF before its ECO with bank-8's, every mode at SS and FF
     - -176.8 (shift, SS)
     - 
     - -36.8 (shift, FF)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``top-12`` ECO
     - rmu
     - c425898, flow of 79516f3
     - ECO on top-12's routes (test_mode free at the top, no rebuffering): 80 slew buffers, 227 resized, 172 hold buffers, full second detailed route (74 violations), finish and GDS
     - -114.5 (ECO extraction)
     - -1,812.6
     - +6.7
     - 
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-12-eco``
     - rmu
     - c425898, flow of 79516f3
     - sign-off, all checks, recorded, on top-12's final database after its ECO
     - -114.5
     - 
     - -38.3 (shift, FF)
     - 
     - fail (V9.W.1 at the pad straps; M6, M7, V6 at B0's south edge)
     - 
     - 
     - route.rst
   * - ``flat-final-12e``
     - both
     - c425898
     - flat timing, final netlists and SPEFs of top-12 after its ECO and bank-8, every mode at SS and FF
     - -155.2 (func, SS)
     - -9,245.8
     - -38.3 (shift, FF)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``ir2-E`` to ``ir2-K``
     - rmu
     - c425898, flow of 3dcc5cc
     - signoff run --only ir on top-12's routes with the grid within M9 copied in: lattice from (25, 25) um 2.064% VDD, 2.176% VSS; from (20, 40) um 1.777% and 1.811%; with feed points every 2 um 1.724% and 1.794%; with M7 straps every 2.7 um 1.495% and 1.419% (estimates)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``top-13a`` to ``top-13e``
     - rmu
     - c425898, flows of f7b008b to a900ae7
     - first global route of trial floorplans (reissue down buffers; south pins by their bank pins, nearest, four tracks apart, in gcell columns clear of the straps; margins closed), each stopped after it
     - 
     - 
     - 
     - 63,577; 3,207; 1,979; 11,644; 12,572
     - 
     - 
     - 
     - route.rst
   * - ``top-13``
     - rmu
     - c425898, flow of 04c7a0e
     - floorplan to global route (top-13f's floorplan), detailed route (95 violations, 6,706 s), finish and GDS without the ECO
     - -54.9 (global route)
     - -325.5
     - +8.0
     - 1,615
     - 
     - 28,886
     - 3,998
     - route.rst
   * - ``signoff-top-13``
     - rmu
     - c425898, flow of 04c7a0e
     - sign-off, all checks, on top-13's final database without its ECO
     - -171.4 (shift; func -48.9)
     - 
     - -7.5
     - 
     - fail (M6.AUX.3, V6.S at B1's corner)
     - 
     - 
     - route.rst
   * - ``flat-final-13``
     - both
     - c425898
     - flat timing, final netlists and SPEFs of top-13 without its ECO and bank-8, every mode at SS and FF
     - -171.4 (shift, SS); func -75.1
     - -24,939.9
     - -7.6
     - 
     - 
     - 
     - 
     - route.rst
   * - ``top-14``
     - rmu
     - c425898, flow of 130c60b
     - floorplan to global route (return pins spread over each bank and its east channel; repair with test_mode free and slew again after timing), detailed route (39 violations, 6,533 s), finish and GDS without the ECO
     - -129.3 (global route)
     - -1,674.3
     - +8.0
     - 2,569
     - 
     - 29,277
     - 4,037
     - route.rst
   * - ``gr20``
     - rmu
     - c425898, flow of 130c60b
     - scratch: top-14's clock tree through the first global route with 20 rip-up rounds instead of 5, stopped after the 15th round's report: 2,459, 2,469 and 2,224 gcell overflows after 5, 10 and 15 rounds, moving from B4 (1,997 vertical) to the south edges of B0 and B1 (1,838 horizontal)
     - 
     - 
     - 
     - 2,224 (15 rounds)
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-14``
     - rmu
     - c425898, flow of 130c60b
     - sign-off, all checks, on top-14's final database without its ECO
     - -85.2 (func; shift passes)
     - 
     - -16.2 (FF)
     - 
     - fail (8 M6.AUX.3, 2 M7.AUX.3 at the south edges of B0 and B1)
     - 
     - 
     - route.rst
   * - ``flat-final-14``
     - both
     - c425898
     - flat timing, final netlists and SPEFs of top-14 without its ECO and bank-8, every mode at SS and FF
     - -113.6 (func, capture, mbist, SS); shift +14.8
     - -12,133.0
     - -16.2 (FF)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``fix14``
     - rmu
     - c425898, flow of 130c60b
     - scratch: top-14's routed database with the wires of the 11 nets that hold the router's violations taken off, the guides kept (incremental global route changed none), and the detailed route run again in 12 threads: 905 violations after the first pass (28 min), 871 after the second (48 min in all); stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``grcap``
     - rmu
     - c425898, flow of 130c60b
     - scratch: global route alone (5 rounds, 8 threads) on ``top-14``'s clock tree database with the stage's layer settings: 2,309 overflow and 27 return nets with M6 guides over a bank as the flow stood, 497 and 8 with no M7 adjustment, 491 and 3 with the M7 straps also drawn to the core's edge (runs/reports/rmu_grt_top15a.txt)
     - 
     - 
     - 
     - 491
     - 
     - 
     - 
     - route.rst
   * - ``c15``
     - rmu
     - c425898, ``flow/cts.tcl`` of 9f62421 (the last trial's code as committed, its comments edited after)
     - scratch: the clock tree stage on ``top-14``'s placement, run while its moves and balance were written; the register tree's registers came 96 ps before the gated ones on the mean before the balance (31 ps with the leaves alone moved), and the balance added 4 BUFx4 to clk's register tree and 4 to one of tck's two branches
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``top-15a``
     - rmu
     - c425898, flow of 9f62421
     - floorplan to global route with the grid drawn untrimmed (``pdngen -skip_trim``), M7's full global-route capacity and the clock tree's moves and balance; detailed route stopped during round 15 at 499 violations, 458 of the markers after round 10 between the hub's M5 supply straps and the taps' stubs at the banks' pin edges
     - -116.3 (global route)
     - -810.6
     - +8.0
     - 38
     - 
     - 
     - 
     - route.rst
   * - ``top-15``
     - rmu
     - c425898, flow of f663ff3
     - floorplan to global route (trimmed grid with the M7 straps drawn to the core's south edge, M7's full global-route capacity, the clock tree's moves and balance), detailed route (0 violations after 7 rounds, 4,970 s), finish and GDS without the ECO
     - -59.3 (global route)
     - -441.4
     - +8.0
     - 151
     - 
     - 29,062
     - 3,993
     - route.rst
   * - ``signoff-top-15``
     - rmu
     - c425898, flow of f663ff3
     - sign-off, all checks, on top-15's final database without its ECO: routing, DRC and LVS pass; slack, clocks, slew and IR drop open
     - -63.0 (func); shift -7.1
     - 
     - -3.2 (FF)
     - 
     - pass (334 of 1,666 windows)
     - 
     - 
     - route.rst
   * - ``flat-final-15``
     - rmu
     - c425898, flow of f663ff3
     - make flat-sta on top-15 without its ECO and bank-8: SS setup -105.9 ps (func, capture, mbist), shift -7.1 ps, hold -15.2 ps (SS) and -19.8 ps (FF), FF setup +130.5 ps
     - -105.9
     - -7,978.0
     - -19.8 (FF)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``bankcheck``
     - rmu_bank
     - c425898, flow of f663ff3
     - synthesis to abstract in an empty scratch build folder (``make BUILD=<scratch> check-views``): the views match the released ones (``check_views.sh``), and the final DEF and netlist are byte for byte ``bank-8``'s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``top-15-eco``
     - rmu
     - c425898, flow of f663ff3
     - the ECO stage (make eco-top, 4,521 s) on top-15's routed database: 355 nets changed, 2 router violations left (shorts of two reissue leg nets with B4's edge on M6); not finished to GDS, not signed off
     - -38.4 (extracted, SS)
     - -254.5
     - +6.9
     - 
     - 
     - 
     - 
     - route.rst
   * - ``fix15``
     - rmu
     - c425898, flow of cb624cf
     - scratch: the first route fix on top-15-eco's database, the two nets' guides moved off B4's east edge and only those nets routed again: 962 violations after the first round (22 min), 776 after the second; stopped in the third on DRT-1231 (no access point for a scan pin)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``ra15``
     - rmu
     - c425898, flow of cb624cf
     - scratch: global route and repair on top-15's clock tree database with resistance-aware layer assignment for the worst 10% of nets
     - -34.1 (global route)
     - -133.9
     - +3.2
     - 152
     - 
     - 
     - 
     - route.rst
   * - ``bank-10``
     - rmu_bank
     - c425898, flow of 5be91e8, empty build folder
     - synthesis to views under make signoff; ECO as on bank-8 (296 nets), route fix passed the database on, views equal to the released ones
     - +3.6 (ECO extraction)
     - 0
     - +4.4
     - 
     - 
     - 
     - 3,828.1
     - route.rst
   * - ``signoff-bank-10``
     - rmu_bank
     - c425898, flow of 5be91e8
     - sign-off, all checks (make signoff): SIGNOFF PASS
     - +0.8
     - 0
     - +9.0
     - 
     - pass
     - 19,673
     - 3,828.1
     - route.rst
   * - ``top-16``
     - rmu
     - c425898, flow of 5be91e8 (bank-8's views), empty build folder, make signoff
     - synthesis to GDS: late clock leaves moved, timing-driven global route, detailed route (0 violations after 7 rounds, 5,596 s), ECO (522 nets, 0 violations after 8 rounds, 3,855 s; setup -47.5 to -83.9 ps, hold -12.6 to +5.5 ps, slew pins 15 to 10), route fix passed the database on, finish and GDS
     - -46.4 (global route); -83.9 (ECO)
     - -110.9
     - +8.0; +5.5 (ECO)
     - 164
     - 
     - 29,044
     - 3,978
     - route.rst
   * - ``probe16``
     - rmu
     - c425898, flow of 5be91e8
     - scratch: the ECO up to its repair on top-16's routed database, with estimate_parasitics -global_routing first: every net timed on the global route (worst -46.4 ps against -47.5 ps extracted)
     - -46.4 (global route estimate)
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-16-make``
     - rmu
     - c425898, flow of 5be91e8
     - make signoff's top sign-off on top-16: SIGNOFF FAIL, levels found no bank run on the bank GDS written again after signoff-bank-10, so the banks drew nothing in power and IR (4.74 mW)
     - -83.9 (func)
     - 
     - +7.1
     - 
     - pass
     - 
     - 
     - route.rst
   * - ``signoff-bank-11``
     - rmu_bank
     - c425898, flow of 5be91e8
     - sign-off, all checks, on bank-10's GDS as the top merged it: SIGNOFF PASS
     - +0.8
     - 0
     - +9.0
     - 
     - pass
     - 19,673
     - 3,828.1
     - route.rst
   * - ``signoff-top-16``
     - rmu
     - c425898, flow of 5be91e8
     - sign-off, all checks, recorded, on top-16 after its ECO: SIGNOFF OPEN, 26 pass; open: slack, clocks, electrical, IR; routing, DRC, LVS and levels pass
     - -83.9 (func); shift -1.5
     - 
     - +7.1
     - 
     - pass
     - 
     - 3,978.4
     - route.rst
   * - ``flat-final-16``
     - rmu
     - c425898, flow of 5be91e8
     - make flat-sta (make signoff) on top-16 and bank-10: SS setup -122.4 ps (func, capture, mbist), shift -1.5 ps, hold +7.6 ps (SS) and -2.1 ps (FF), FF setup +106.6 ps
     - -122.4
     - -5,536.6
     - -2.1 (FF)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``trial17``
     - rmu
     - c425898, flow of 5be91e8 with eco.tcl edited (scratch)
     - ECO repair on top-16's routed database, no detailed route: parasitics source detailed_routing stopped on RSZ-0074; placement: -35.0 ps (one output) and hold +8.0 ps as the resizer saw it
     - -35.0 (estimated)
     - -35.0
     - +8.0
     - 
     - 
     - 
     - 
     - route.rst
   * - ``bank-11``
     - rmu_bank
     - c425898, flow of 9c0b190 to 259a7b7 on bank-10's routed database
     - ECO again (eco.tcl changed), as on bank-10; Vt swap stage passed the database on; GDS with fixed dates, the same bytes on each finish; views equal to the released ones
     - +3.6 (ECO extraction)
     - 0
     - +4.4
     - 
     - 
     - 
     - 3,828.1
     - route.rst
   * - ``signoff-bank-12``
     - rmu_bank
     - c425898, flow of 9c0b190
     - sign-off, all checks (make signoff) on bank-11's first GDS with fixed dates: SIGNOFF PASS
     - +0.8
     - 0
     - +9.0
     - 
     - pass
     - 19,673
     - 3,828.1
     - route.rst
   * - ``signoff-bank-13``
     - rmu_bank
     - c425898, flow of 81b3091
     - sign-off, all checks (make signoff) on bank-11's GDS, the same bytes as on 259a7b7: SIGNOFF PASS, 28 groups
     - +0.8
     - 0
     - +9.0
     - 
     - pass
     - 19,673
     - 3,828.1
     - route.rst
   * - ``top-17``
     - rmu
     - c425898, flow of 9c0b190 on top-16's routed database, make signoff
     - ECO with Steiner estimates for the changed nets: 503 nets changed, 0 router violations after 8 rounds; after it -39.3 ps, TNS -246.6 ps, hold +2.9 ps, 14 slew pins; its sign-off stopped after 22 min
     - -39.3 (ECO extraction)
     - -246.6
     - +2.9
     - 
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-17b``
     - rmu
     - c425898, flow of 81b3091
     - sign-off, all checks, --record, on top-17 after the swap stage's first form, which lost the wires of 80 nets: SIGNOFF FAIL on routing, LVS (76 nets open) and parasitics; its figures dropped from runs/signoff.csv
     - 
     - 
     - 
     - 
     - fail
     - 
     - 
     - route.rst
   * - ``top-17c``
     - rmu
     - c425898, flow of 259a7b7 on top-17's ECO database
     - Vt swap stage: 40 cells swapped, none undone, the 80 nets of theirs keep their wires; -39.3 ps and TNS -47.0 ps on the extracted wires; finish and GDS
     - -39.3 (swap extraction)
     - -47.0
     - +2.9
     - 
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-17c``
     - rmu
     - c425898, flow of 259a7b7
     - sign-off, all checks, --record, on top-17c: SIGNOFF OPEN, 26 pass; open: slack, clocks, electrical, IR; routing, DRC, LVS, parasitics and levels pass
     - -25.5 (func); output -18.9
     - -153.7
     - +7.4
     - 
     - pass
     - 
     - 3,990.3
     - route.rst
   * - ``flat-final-17c``
     - rmu
     - c425898, flow of 259a7b7
     - make flat-sta on top-17c and bank-11: SS setup -44.7 ps (func, capture, mbist), shift +14.9 ps, hold +13.5 ps (SS) and -1.7 ps (FF), FF setup +105.0 ps
     - -44.7
     - -4,289.0
     - -1.7 (FF)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``top-17d``
     - rmu
     - c425898, flow of caa4cf3 on top-17's ECO database
     - Vt swap stage, second form: 175 cells by the resizer, 17 hold buffers and 7 slew drivers swapped, none undone, the 400 nets of theirs keep their wires; TNS -39.3 ps on the extracted wires (the output alone), 10 slew pins; finish and GDS
     - -39.3 (swap extraction)
     - -39.3
     - +2.9
     - 
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-17d``
     - rmu
     - c425898, flow of caa4cf3
     - sign-off, all checks, --record (its csv figures discarded), on top-17d: SIGNOFF OPEN, 26 pass; open: slack (output alone), clocks, electrical (10 slew pins), IR
     - output -18.9
     - -18.9
     - pass
     - 
     - pass
     - 
     - 3,990.3
     - route.rst
   * - ``flat-final-17d``
     - rmu
     - c425898, flow of caa4cf3
     - make flat-sta on top-17d and bank-11: SS setup -44.7 ps (func, capture, mbist), shift +32.5 ps, hold +13.5 ps (SS) and -1.7 ps (FF), FF setup +105.0 ps
     - -44.7
     - -1,013.7
     - -1.7 (FF)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``top-18``
     - rmu
     - c425898, flow of b4515bc on top-16's routed database
     - ECO with the global route stage's layers (M7 over the banks), 503 nets changed, 0 router violations after 8 rounds; Vt swap: 149 cells; -30.6 ps (the output alone) and 1 slew pin on the extracted wires; finish and GDS
     - -30.6 (swap extraction)
     - -30.6
     - +5.0
     - 
     - 
     - 
     - 
     - route.rst
   * - ``signoff-top-18``
     - rmu
     - c425898, flow of b4515bc
     - sign-off, all checks, --record, on top-18: SIGNOFF OPEN, 26 pass; open: slack (output -9.7 ps alone), electrical (1 slew pin), clocks, IR; routing, DRC, LVS, parasitics and levels pass
     - output -9.7
     - -9.7
     - +7.9
     - 
     - pass
     - 
     - 3,990.3
     - route.rst
   * - ``flat-final-18``
     - rmu
     - c425898, flow of b4515bc
     - make flat-sta on top-18 and bank-11: SS setup -34.7 ps (func, capture, mbist), shift +31.4 ps, hold +12.6 ps (SS) and -2.4 ps (FF), FF setup +115.8 ps
     - -34.7
     - -1,158.9
     - -2.4 (FF)
     - 
     - 
     - 
     - 
     - route.rst
   * - ``grt-view-a``, ``grt-view-b``
     - rmu
     - c425898
     - scratch first global route (5 rounds) on top-16's clock tree database, bank abstract as released (a) and with its M6 obstruction laid as design obstructions (b)
     - -194.6 (a), -94.6 (b)
     - -31,189.3 (a), -8,059.2 (b)
     - 
     - 166 (a), 1 (b)
     - 
     - 
     - 
     - closure.rst
   * - ``top-19a``
     - rmu
     - c425898, flow of 0566cb8
     - scratch build to global route: route view of the bank, M7 pairs every 10.312 um, checkerboard bumps, bank-11's views
     - +0.1
     - 0.0
     - +3.7
     - 0 (first pass)
     - 
     - 
     - 
     - closure.rst
   * - ``ir3-t0`` to ``ir3-g4``
     - rmu
     - c425898
     - scratch grids rebuilt into top-18's routed database, sign-off's power and ir only: checkerboard bumps; chosen g2 1.380% VDD, 1.347% VSS (estimates)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - closure.rst
   * - ``flat-view-18``
     - rmu
     - c425898
     - scratch study of flat-final-18 against the top's sign-off through the bank's views: the views lack the bank's own OCV (27 to 31 ps), the input slew (6 to 16 ps) and the earliest clock-to-output (FF hold)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bank-view.rst
   * - ``bank-12``
     - rmu_bank
     - c425898, flow of the commit that released its views
     - ECO timed on the extracted wires (295 nets changed, 0 router violations), Vt swap of 1 cell, views with derated checks, slew budgets and earliest arcs, on bank-10's routes
     - +9.3 (flow)
     - 0.0
     - +4.8
     - 
     - 
     - 
     - 
     - bank-view.rst
   * - ``signoff-bank-14``
     - rmu_bank
     - c425898
     - sign-off, all checks, --record, on bank-12: SIGNOFF OPEN, 26 pass; power and ir stop on the locked macro figure of 0 (tool row); a first run failed mutants on the macro model's header (import), fixed
     - +3.2
     - 0.0
     - +8.9
     - 
     - pass
     - 
     - 3,830.4
     - bank-view.rst
   * - ``standin-bank-14``
     - rmu_bank
     - c425898
     - sign-off's power and ir alone with 0.001 mW a macro in a scratch copy of the limits: 28.88 mW, 0.381% VDD and 0.384% VSS against 0.5% (estimates)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bank-view.rst
   * - ``clock-1``
     - rmu
     - c425898
     - first trunk and taps, stages 124 um apart, taps timed on M5; tree stage and global route on top-18's placement
     - -25.9
     - -71.5
     - +7.9
     - 300
     - 
     - 
     - 
     - clock.rst
   * - ``clock-2``
     - rmu
     - c425898
     - repeaters 62 um apart, a riser at each leg column, taps planned for both corners; tree stage and global route on top-18's placement
     - -12.4
     - -21.9
     - +8.0
     - 29
     - 
     - 
     - 
     - clock.rst
   * - ``clock-3``
     - rmu
     - c425898
     - taps timed on M6, trunks at twice the width and spacing (flow/rmu/clock_trunk.tcl as committed); tree stage and global route on top-18's placement
     - -17.0
     - -29.9
     - +8.0
     - 303
     - 
     - 
     - 
     - clock.rst
   * - ``clock-4``
     - rmu
     - c425898
     - clock-3 with the trunks at normal width; tree stage and global route on top-18's placement
     - -15.6
     - -15.6
     - +8.0
     - 293
     - 
     - 
     - 
     - clock.rst
   * - ``bist-faults-18``
     - rmu, rmu_bank
     - c425898
     - make bist-faults on RTL, bank-11's and top-18's final netlists: 10 of 10 fault cases caught and diagnosed at each level
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``checks-bank-12``
     - rmu_bank
     - c425898
     - check_floorplan, check_targets (skew 36.0 ps, insertion 287.1 ps, utilization 59.2%, SLVT 6.1%, hold buffers 6.27%, chains balanced), scan shift (4 chains) and the four-state check: all pass
     - 
     - 
     - 
     - 
     - 
     - 24,827
     - 3,830
     - bank-view.rst
   * - ``top-19``
     - rmu
     - c425898, flow of c1985cf
     - make from the floorplan on bank-12's views to detailed route: clock tree -47.2 ps, global route 0 overflow, -19.9 ps after repair; detailed route left 403 violations after 12 rounds, 399 of 411 after 10 RECTONLY on 37 clock trunk nets (twice-wide rule); not carried further
     - -19.9 (global route)
     - -49.3
     - +8.0
     - 0
     - 403 (router, round 12)
     - 
     - 
     - closure.rst
   * - ``top-19b``
     - rmu
     - c425898
     - scratch tree and global route on top-19's placement with the trunk's rule at the layers' own width and twice the spacing
     - -7.3 (global route)
     - -7.3
     - +7.0
     - 0
     - 
     - 
     - 
     - closure.rst
   * - ``rtl-repairs-1``
     - rmu
     - c949b92 and d664069
     - signoff design and bench on the RTL before and after the four port repairs (``runs/function.rst``): 9 of 12 runs before, 12 of 12 after; the order assertion fails on the earlier RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - ``top-20``
     - rmu
     - c949b92
     - make from synthesis on bank-12's views to global route: tree -48.6 ps, TNS -279.9 ps, hold +7.4 ps; global route 0 overflow, -3354.2 ps after repair on the new path from ``presetn`` to ``apb_pready`` (bound 943 ps less the port's 4 ns); clk paths -16.0 ps; stopped in detailed route
     - -3354.2 (global route)
     - -3390.3
     - +7.9
     - 0
     - 
     - 
     - 
     - closure.rst
   * - ``bank-13``
     - rmu_bank
     - c949b92 (bank RTL unchanged)
     - make from synthesis to GDS and views in 8 threads, beside the top: 21,336 synthesized cells, ECO 295 nets changed and 0 router violations, as bank-12; the three views match the released ones (make check-views)
     - +3.2
     - 0.0
     - +8.9
     - 
     - 
     - 
     - 3,830.4
     - signoff.rst
   * - ``signoff-bank-15``
     - rmu_bank
     - c949b92 (bank RTL unchanged)
     - sign-off, all checks, on bank-13 with the locked macro figure of 0.001 mW: power 28.89 mW on the BIST window, IR 0.381% (VDD) and 0.384% (VSS) against 0.5% (estimates); a first run failed only record (power_mw not yet in runs/signoff.csv), recorded with --only power --record
     - +3.2
     - 0.0
     - +8.9
     - 
     - pass
     - 
     - 3,830.4
     - signoff.rst
   * - ``top-21``
     - rmu
     - e35fba6 (c949b92 with apb_pready on its flop), flow of e35fba6 to the ECO and of 980bf88 after it
     - make from synthesis on bank-12's views (which bank-13 reproduces) to GDS: tree -63.3 ps, TNS -235.0 ps, hold +8.0 ps; global route 0 overflow, -18.6 ps after repair, the gated outputs met; detailed route 1 violation after 18 rounds (6,207 s); ECO 432 nets changed, 1 router violation, -24.6 ps into B3's ``ret0_data[22]``, hold -9.2 ps (5,701 s); route fix (3884f6b) moved one net's guides off B1's M6 obstruction and routed the level again, 0 violations after 8 rounds (7,288 s); Vt swap 366 cells, -25.0 ps, TNS -73.6 ps, hold -9.3 ps, no slew pin; hold ECO trial (012e880) stopped in its route at 829 violations; bank master's M6 obstructions restored and finish (980bf88); 29,564 placed cells at the top
     - -25.0 (Vt swap)
     - -73.6
     - -9.3
     - 0
     - 0 (router)
     - 29,564
     - 4,004
     - closure.rst
   * - ``signoff-top-21``
     - rmu
     - e35fba6, flow of 980bf88
     - sign-off, all checks, on top-21 with bank-13's GDS (signoff-bank-15): 27 groups pass; slack fails on setup at SS into the banks' inputs (-25.0 ps, 5 endpoints, func, capture and mbist) and hold from ``ret0_data[235]`` (-15.2, -14.5, -17.7 ps at SS, TT, FF, every mode), each a pending row; electrical and clocks pass every item; IR 1.082% (VDD) and 1.055% (VSS) against 1.9%, summed with the bank 1.83% and 1.80% against 3% (estimates); power 236 mW on the BIST window (estimate); the first run also failed macros and crossings, mended in 980bf88
     - -25.0
     - -82.0
     - -17.7
     - 
     - 0
     - 29,564
     - 4,004
     - closure.rst, signoff.rst
   * - ``flat-final-21``
     - rmu
     - e35fba6, flow of 980bf88
     - make flat-sta on top-21 and bank-13: SS setup -3.3 ps (B3's ``u_input.stage_data[22]``), shift passes; hold -48.7 ps at SS and -30.9 ps at FF at ``u_return0.trunk_data[235]`` on the script's own port-budget reference, and -19.5 ps at SS at ``u_return0.bank_valid[3]``
     - -3.3
     - -3.3
     - -48.7
     - 
     - 
     - 
     - 
     - reports/flat_final_21.txt
   * - ``top-22``
     - rmu
     - e35fba6, flow of 25970d7 after top-21's route fix
     - make final-top from top-21's route fix: late ECO 35 buffers out, 216 delay cells, 61 M2/M3 runs two layers up, level routed again, 0 violations after 7 rounds (6,501 s), -17.5 ps; Vt swap 269 cells, -13.3 ps; clock skew 6 delay buffers to SLVT, +10.6 ps, hold +6.7 ps; 32 put-back buffers' output nets had no guides and were left unrouted
     - +10.6 (clock skew)
     - 0.0
     - +6.7
     - 
     - 32 nets open
     - 29,745
     - 
     - closure.rst
   * - ``signoff-top-22``
     - rmu
     - e35fba6, flow of 25970d7
     - sign-off on top-22, stopped after routing: lvs and routing fail on the 32 open nets, parasitics on their missing wires; slack passes every item (setup +10.6 ps at SS, hold +6.7 ps at FF), but without those nets' wires; the other groups run pass
     - +10.6
     - 0.0
     - +6.7
     - 
     - 
     - 29,745
     - 
     - closure.rst
   * - ``top-23``
     - rmu
     - e35fba6, flow of 7cd7147 after top-21's route fix
     - make final-top from top-21's route fix: late ECO (68695c1) with the same edits, the put-back buffers' nets with guides, 0 violations after 10 rounds (6,915 s), -12.8 ps; Vt swap 288 cells, -11.9 ps, TNS -24.0 ps; clock skew 12 delay buffers (7 to SLVT at the launch, 5 to RVT at B4's and B6's taps), +12.0 ps, hold +6.8 ps; bank master and finish
     - +12.0 (clock skew)
     - 0.0
     - +6.8
     - 
     - 0 (router)
     - 29,745
     - 
     - closure.rst
   * - ``signoff-top-23``
     - rmu
     - e35fba6, flow of 7cd7147
     - sign-off, all checks, on top-23 with bank-13's GDS, pending rows of top-21: every group but slack passes, and every timing item: setup +11.9 ps at SS (func, capture, mbist), hold +9.3, +10.1 and +6.8 ps at SS, TT and FF; slack fails only on the four rows under which nothing fails any more, removed afterwards
     - +11.9
     - 0.0
     - +6.8
     - 
     - 
     - 29,745
     - 
     - closure.rst, signoff.rst
   * - ``signoff-top-23b``
     - rmu
     - e35fba6, flow of 7cd7147
     - sign-off, all checks, recorded, on top-23 with bank-13's GDS, without top-21's slack rows: SIGNOFF PASS, 30 groups; setup +11.9 ps at SS, hold +6.8 ps at FF, port skew 34.0 ps, static drop 1.082% and 1.055% (estimates)
     - +11.9
     - 0.0
     - +6.8
     - 
     - 
     - 29,745
     - 
     - closure.rst, signoff.rst, reports/rmu_signoff_top_23b.txt
   * - ``targets-top-23``
     - rmu
     - e35fba6, flow of 7cd7147
     - make check-targets LEVEL=rmu on top-23's final database: clk skew with the banks' flops 53.7 ps at SS against 47.15 ps (open), 41.3 ps at FF; insertion 599.8 ps, tck 21.3 ps, SLVT 17.3%, hold buffers 4.20%, chains and summed drop (1.83% and 1.80%) pass
     - 
     - 
     - 
     - 
     - 
     - 29,745
     - 
     - closure.rst, reports/rmu_check_targets_top_23.txt
   * - ``flat-final-23``
     - rmu
     - e35fba6, flow of 7cd7147
     - make flat-sta on top-23 and bank-13: setup +12.9 ps and hold +7.6 ps at SS in every mode; hold -0.3 ps at FF at ``u_reissue_output.stall`` from ``reissue_ready``, on the script's own port-budget reference
     - +12.9
     - 0.0
     - -0.3
     - 
     - 
     - 
     - 
     - reports/flat_final_23.txt
   * - ``top-24``
     - rmu
     - e35fba6, flow of 8753c2d after top-23's Vt swap
     - make final-top from top-23's Vt swap: clock skew stage with the spread pass (68 s), the same 12 setup swaps and 4 delay buffers LVT to RVT on the earliest registers' taps, clk spread 53.7 to 42.5 ps at SS, 39.0 ps at FF; setup +12.0 ps, hold +6.8 ps (flow); bank master and finish
     - +12.0 (clock skew)
     - 0.0
     - +6.8
     - 
     - 
     - 29,745
     - 
     - closure.rst
   * - ``signoff-top-24``
     - rmu
     - e35fba6, flow of 8753c2d
     - sign-off, all checks, recorded, on top-24 with bank-13's GDS: SIGNOFF PASS, 30 groups; setup +11.6 ps at SS, hold +6.8 ps at FF, port skew 23.1 ps, static drop 1.082% and 1.055% (estimates)
     - +11.6
     - 0.0
     - +6.8
     - 
     - 
     - 29,745
     - 
     - closure.rst, signoff.rst, reports/rmu_signoff_top_24.txt
   * - ``targets-top-24``
     - rmu
     - e35fba6, flow of 8753c2d
     - make check-targets LEVEL=rmu on top-24's final database: every check passes; clk skew with the banks' flops 42.5 ps at SS and 41.3 ps at FF against 47.15 ps, insertion 599.8 ps, tck 21.3 ps, SLVT 17.3%, hold buffers 4.20%, summed drop 1.83% and 1.80%
     - 
     - 
     - 
     - 
     - 
     - 29,745
     - 
     - closure.rst, reports/rmu_check_targets_top_24.txt
   * - ``flat-final-24``
     - rmu
     - e35fba6, flow of 8753c2d
     - make flat-sta on top-24 and bank-13: setup +11.6 ps and hold +9.3 ps at SS in every mode; hold -0.3 ps at FF at ``u_reissue_output.stall`` from ``reissue_ready``, on the script's own port-budget reference (309.8 ps)
     - +11.6
     - 0.0
     - -0.3
     - 
     - 
     - 
     - 
     - reports/flat_final_24.txt
   * - ``top-25``
     - rmu
     - e35fba6, flow of 793781a after top-23's Vt swap
     - make final-top from top-23's Vt swap: clock skew stage with the spread and port hold passes (54 s), the setup and spread swaps of top-24 and input233 (reissue_ready's input buffer) LVT to RVT, u_reissue_output.stall 18.6 to 22.3 ps, worst port hold 21.6 ps; setup +12.0 ps, hold +6.8 ps (flow); bank master and finish
     - +12.0 (clock skew)
     - 0.0
     - +6.8
     - 
     - 
     - 29,745
     - 
     - closure.rst
   * - ``signoff-top-25``
     - rmu
     - e35fba6, flow of 793781a
     - sign-off, all checks, recorded, on top-25 with bank-13's GDS: SIGNOFF PASS, 30 groups, the figures of signoff-top-24; setup +11.6 ps at SS, hold +6.8 ps at FF, port skew 23.1 ps, static drop 1.082% and 1.055% (estimates)
     - +11.6
     - 0.0
     - +6.8
     - 
     - 
     - 29,745
     - 
     - closure.rst, signoff.rst, reports/rmu_signoff_top_25.txt
   * - ``targets-top-25``
     - rmu
     - e35fba6, flow of 793781a
     - make check-targets LEVEL=rmu on top-25's final database: every check passes, the figures of targets-top-24
     - 
     - 
     - 
     - 
     - 
     - 29,745
     - 
     - closure.rst, reports/rmu_check_targets_top_25.txt
   * - ``flat-final-25``
     - rmu
     - e35fba6, flow of 793781a
     - make flat-sta on top-25 and bank-13: passes in every mode and corner; setup +11.6 ps and hold +9.3 ps at SS, hold +2.7 ps at FF (``u_return1.trunk_data[152]``)
     - +11.6
     - 0.0
     - +2.7
     - 
     - 
     - 
     - 
     - reports/flat_final_25.txt
