Runs
====

One row per run of the physical flow. Slack is at the slow corner in the
functional mode, with ideal clocks before the tree and typical-only SRAM views,
so every figure before the sign-off run of r07 is an estimate. Hold is at the
fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01 (depth 8)
     - 5e8a60c (RTL), flow of 6ab579b at depth 8
     - detailed placement
     - +15.5
     - 0
     - -18.5
     - not routed
     - not routed
     - 88,134 synthesized
     - 16,918 cells, die 150.4 x 225.7
   * - r02 (depth 4, stitched)
     - e7b7827
     - detailed placement
     - +8.3
     - 0
     - -13.3
     - not routed
     - not routed
     - 86,147 synthesized, 86,720 placed
     - 16,572 cells, die 148.4 x 222.6
   * - r03 (stock tree on r02)
     - 0190fb5
     - clock tree, stopped in hold repair
     - -15.1 after the tree
     - -26,355 (start-point sum)
     - -94.2, 16,693 endpoints
     - not routed
     - not routed
     - as r02
     - as r02

   * - r04 (own tree, routed)
     - 6fa4c08 to daa2adf, variant d5
     - detailed routing, stopped (DRT-0255)
     - -25.7 after the tree, -408.5 at global route
     - -358,451 at global route
     - -51.3 at global route
     - 0
     - stopped in the first iteration
     - 86,147 synthesized
     - as r02
   * - r05 (windowed scan, routed)
     - ea94a9e to 4928005, variant d7
     - detailed routing, stopped (DRT-0255)
     - -35.0 after the tree, -47.0 at global route
     - -24,949 at global route (start-point sum)
     - -103.8 at global route
     - 0
     - stopped in the first iteration
     - 86,147 synthesized
     - as r02
   * - r06 (SRAMs on the M4 tracks)
     - 6bcf94a, variant d8
     - detailed routing, stopped in the second iteration
     - -10.1 after the tree, -15.3 at global route
     - -52.7 at global route
     - -98.7 at global route
     - 0
     - 54,115 after the first iteration
     - 86,147 synthesized
     - as r02

   * - r07 (scan reorder, first full pass)
     - fee0ad3, variant d10
     - GDS and whole sign-off run, routing bounded to two iterations
     - -16.7 after the tree, -32.2 at global route, -33.4 at sign-off (SS)
     - -1,135 at sign-off (156 endpoints)
     - -44.5 at sign-off (FF, 293 endpoints)
     - 0
     - 7,626 router violations; sign-off DRC 213 on M4 to V6, LVS 319 shorts
     - 86,147 synthesized, 95,543 after routing
     - die 148.4 x 222.6
   * - r08 (finer mesh, routing without a bound)
     - e733bbb, variant d13
     - GDS and sign-off of the netlist and layout groups, before the ECO stage
     - -32.2 at global route, -34.4 at sign-off (SS)
     - -1,188 at sign-off (165 endpoints)
     - -44.4 at sign-off (FF, 301 endpoints)
     - 0
     - 0 router violations after iteration 5; sign-off routing, DRC and LVS pass
     - 86,147 synthesized, 95,543 after routing
     - die 148.4 x 222.6
   * - r09 (ECO stage, routed again)
     - bf4ec0c, variant d13_eco
     - ECO on r08's layout, GDS, ``make signoff`` from a clean checkout
     - -29.3 at sign-off (SS)
     - -150 at sign-off (20 endpoints)
     - +1.3 at sign-off (met)
     - 0
     - 0 router violations after iteration 7; sign-off routing, DRC and LVS pass
     - 86,138 synthesized, 96,653 after the ECO
     - die 148.4 x 222.6
   * - r10 (flavour swap)
     - 5013396 and 4531e96, variant d13_vt
     - 96 cells to SLVT on r09's layout, GDS, ``make signoff`` from a clean checkout
     - -9.5 at sign-off (SS)
     - -34 at sign-off (5 endpoints)
     - met at sign-off
     - no routing change
     - sign-off DRC and LVS pass
     - 96,653
     - die 148.4 x 222.6

   * - r11 (hold and slew at global route, routed from the committed flow)
     - 89215c1, variant base
     - detailed routing, iteration 6 at the end of the session (ECO, flavour swap and sign-off not run)
     - -15.1 after the global-route setup repair (flow), -14.0 at global route after all repairs (one-corner session, SS)
     - -37.9 at global route (3 endpoints, flow)
     - +8.5 at global route with a 10 ps margin (flow); -6.5 on 8 pass-through inputs in a one-corner session (FF)
     - 0
     - router: 43,866, 8,802, 7,322, 586, 135 and 61 after iterations 0 to 5
     - 99,497 after global route (8,199 hold buffers)
     - die 148.4 x 222.6
   * - r12 (hold timed again before detailed routing)
     - 47d767a, variant base (r11's global route)
     - detailed routing, stopped in iteration 8 (ECO, flavour swap and sign-off not run)
     - -14.0 at global route (the detailed-route stage's own session, both corners)
     - not read
     - -6.6 on reading r11's global route, +7.1 after 38 buffers and the route update (both corners)
     - 0
     - router: 44,962, 8,453, 7,041, 588, 159, 83, 68 and 66 after iterations 0 to 7
     - r11's and 38 hold buffers
     - die 148.4 x 222.6
   * - r13 (BUFx12 tree roots, default routing rule)
     - 15d45ef, variant base
     - detailed routing, first iteration when recorded
     - +0.2 at global route after the bounded setup repair (flow), +0.4 before detailed routing (both corners)
     - 0 after the bounded setup repair (flow)
     - +0.6 on reading the global route, +8.4 after 22 buffers and the route update (both corners)
     - 0
     - not routed
     - as r11 through placement; 3,605 hold buffers after the tree, 2,523 more at global route
     - die 148.4 x 222.6
   * - r14 (whole flow from an empty build folder)
     - 44bcc73, variants base, base_eco, base_vt
     - GDS and whole sign-off run (make signoff)
     - +0.2 at global route, -35.6 after the ECO's extraction, +0.1 at sign-off (SS)
     - 0 at sign-off
     - +1.3 at sign-off (FF), after 120 hold buffers in the ECO
     - 0
     - 0 after five router iterations, and again after the ECO's; sign-off routing, drc and lvs pass
     - 86,138 synthesized, 97,586 in the final layout
     - die 148.4 x 222.6, cells 15,877
   * - r15 (cloned clock gates, core clock at mid-height)
     - 975da6f, variants base, base_eco, base_vt
     - GDS and sign-off (signoff command fails slack and slew)
     - -31.7 after the tree, -8.6 at global route, -24.0 after the ECO's extraction, -4.8 after the flavour swap (SS)
     - -18.1 after the flavour swap
     - -1.3 after the ECO (128 hold buffers)
     - 0
     - 0 after seven router iterations, and again after the ECO's
     - 1,756 gate copies; 3,317 hold buffers after the tree, 1,852 at global route
     - die 148.4 x 222.6
   * - r16 (release 1.0)
     - 98985ac, variants base, base_eco, base_vt
     - GDS and whole sign-off run (make signoff), layout byte-equal to r14's
     - +0.2 at global route, -35.6 after the ECO's extraction, +0.1 at sign-off (SS)
     - 0 at sign-off
     - +1.3 at sign-off (FF), after 120 hold buffers in the ECO
     - 0
     - 0 after five router iterations, and again after the ECO's
     - 86,138 synthesized, 97,586 in the final layout
     - die 148.4 x 222.6, cells 15,877
   * - r17 (cloned tree, enables buffered, SRAM clocks measured, ECO timed again)
     - r15's flow with the changes of its record (not on main), variants base, base_eco
     - ECO stage, stopped after its second routing (97 pins over the slew limit that its repair cannot change)
     - -25.6 after the tree, -0.6 at global route, -40.9 after the ECO's extraction (SS)
     - -2.4 ns after the ECO's extraction
     - -8.2 after the ECO's extraction, +2.5 after its second routing
     - 0 after one extra iteration
     - 0 after seven router iterations, and after each of the ECO's two
     - 1,642 gate copies, 268 enable buffers; 2,236 hold buffers after the tree, 1,844 at global route
     - die 148.4 x 222.6
   * - r18 (cloned tree, scan enables buffered, ECO repeated; clean checkout)
     - 076d1b4 of a development line not on main; flavour swap again from its 72081ba
     - sign-off, SIGNOFF FAIL (rebuilt, clocks, routing, lvs, drc)
     - -31.4 after the tree, -5.6 at global route, -44.3 after the ECO's extraction, +2.0 after the swaps (flow mode, SS)
     - -3.2 ns after the ECO's extraction, 0 after the swaps
     - -5.0 after the ECO's extraction, +1.0 after its second routing
     - 0
     - 0 from the router after each routing; the sign-off's routing check found thousands of spacing markers in the final database
     - 93,626; 1,642 gate copies, 536 enable and scan-enable buffers
     - die 148.4 x 222.6
   * - e18b (trial: ECO rounds in sessions of their own, on r18's routed layout)
     - 50fb702 of the development line, ECO stage only
     - ECO stage, met after one routed repair
     - -4.8 after round 0's routing, -6.1 after round 1's (flow mode, SS)
     - not read
     - -1.0 after round 0's routing, +3.2 after round 1's
     - 0
     - 0 from the router; 0 markers of the router's check in three boxes
     - as r18, with 25 more hold buffers
     - die 148.4 x 222.6
   * - r19 (trial: drivers sized by the gate copies' clock pins, SRAM clocks 40 to 65 ps ahead)
     - 8a3f737 of the development line, from the tree stage on r15's placement
     - ECO stage, stopped
     - -21.3 after the tree, -8.0 at global route (SS)
     - -1.3 ns after the tree
     - not timed after routing
     - 0
     - 0 from the router
     - 3,673 hold buffers after the tree, 3,031 at global route
     - die 148.4 x 222.6
   * - r20 (gate copies sized by their registers' clock-pin slew, up to ICGx8DC; SRAM clocks 40 to 70 ps ahead)
     - a development line, from the tree stage on r15's placement
     - flavour-swap stage, stopped with its error at -0.5 ps
     - -30.0 after the tree, -8.7 at global route, -28.4 after the ECO's extraction, -0.5 after the swaps (flow mode, SS)
     - -3.1 ns after the tree
     - -8.6 after the ECO's extraction, +0.7 after the swaps
     - 0
     - 0 from the router
     - 2,384 hold buffers after the tree, 2,161 at global route; 55 gate copies at ICGx8DC
     - die 148.4 x 222.6
   * - r21 (gate copies sized up to ICGx5, then split)
     - the flow of 65c0d83, from the tree stage on r15's placement
     - detailed routing, stopped once r22 had reproduced its tree stage
     - -25.9 after the tree, +0.3 at global route (SS)
     - -2.3 ns after the tree
     - +10.0 before detailed routing
     - 0
     - not routed to the end
     - 2,233 hold buffers after the tree, 2,250 at global route
     - die 148.4 x 222.6
   * - r22 (the same flow from a clean checkout)
     - 65c0d83, variants base, base_eco, base_vt; sign-off by make signoff of e7b95e6 on its build folder
     - GDS, views and views check; then SIGNOFF PASS (28 passed) and 10 of 10 project checks by make signoff of e7b95e6 on its build folder
     - -25.9 after the tree, +0.3 at global route, -30.1 after the ECO's extraction, -8.3 after its second routing, +1.0 after the swaps (flow mode, SS)
     - -0.70 ns after the ECO's extraction, 0 after the swaps
     - -3.5 after the ECO's extraction, +2.0 after its second routing
     - 0
     - 0 from the router after each routing
     - 93,787; 1,694 gate copies, 352 clock-tree cells, 4,611 hold buffers
     - die 148.4 x 222.6
   * - r23 (the flow again from a clean checkout)
     - ac6b94e, variants base, base_eco, base_vt
     - GDS and views, byte-equal to the committed views; only the rebuilt group of the sign-off run
     - as r22: -25.9 after the tree, +0.3 at global route, -30.1 after the ECO's extraction, -8.3 after its second routing, +1.0 after the swaps
     - as r22
     - as r22, +2.0 after the ECO's second routing
     - 0
     - 0 from the router after each routing
     - 93,787
     - die 148.4 x 222.6
   * - r24 (one make signoff from a clean checkout)
     - a00c1ee, variants base, base_eco, base_vt
     - SIGNOFF PASS (28 passed) and 10 of 10 project checks in one call of 11,419 s
     - as r22: +1.0 after the swaps (sign-off, SS)
     - 0 after the swaps
     - +2.0 (sign-off, FF)
     - 0
     - 0 from the router after each routing
     - 93,787; 1,694 gate copies, 352 clock-tree cells, 4,611 hold buffers
     - die 148.4 x 222.6
   * - r24, new views (sign-off of f8763a4 on r24's build folder)
     - f8763a4 (late views timed at each load), stages of r24 up to date
     - SIGNOFF PASS (28 passed) and 10 of 10 project checks in 4,165 s
     - as r24
     - as r24
     - as r24
     - 0
     - 0
     - 93,787
     - die 148.4 x 222.6
   * - r25 (spare backlog and status crossing mended)
     - c8cd5d3, variants base, base_eco, base_vt; first start of 271d5fb stopped after placement
     - GDS, views and views check; the sign-off of c8cd5d3 had not ended when it was stopped
     - -39.7 after the tree, -6.7 at global route, -34.9 after the ECO's extraction, -4.0 after its second routing, +0.6 after the swaps (flow's extraction, SS)
     - 0 after the swaps
     - -4.4 after the ECO's extraction, +2.2 after its second routing, +1.7 after the swaps
     - 0
     - 0 from the router after each routing
     - 88,114 synthesized (88,123 with the SRAMs)
     - die 148.4 x 222.6
   * - r25, sign-off (make signoff of 312a697 on r25's build folder)
     - 312a697, stages of r25 up to date
     - SIGNOFF PASS (28 passed) and 12 of 12 project checks in 6,282 s
     - +0.6 (sign-off, SS)
     - 0
     - +1.7 (sign-off, FF)
     - 0
     - 0 (sign-off routing and drc)
     - 95,935; 1,655 gate copies, 387 clock-tree cells, 4,735 hold buffers
     - die 148.4 x 222.6
   * - r27 (allocator grants every face)
     - ce7c11a, tree stage on from ec52ab6, variants base, base_eco, base_vt
     - flavour swap; stopped in its final report, no GDS, views or sign-off
     - -33.0 after the tree, -2.5 at global route, -71.6 after the ECO's extraction, -8.8 after its second routing, +1.4 after the swaps (flow's extraction, SS)
     - 0 after the swaps
     - -7.9 after the ECO's extraction, +0.7 after its second routing, +0.8 after the swaps
     - 0
     - 0 from the router after each routing
     - see runs/r27_allocator.rst
     - die 148.4 x 222.6
   * - r28 (urgent faces at the evict arbiter)
     - 44a847f (first start 003285a stopped in the tree stage, second stopped in global routing, third ended in detailed routing), variants base, base_eco
     - ECO stage of the fourth start; stopped with hold -0.6 ps after three routed repairs, not taken further
     - -56.7 after the tree, -12.2 at global route, -12.9 at the ECO's last check
     - -0.6 at the ECO's last check
     - not run
     - not run
     - 0 from the router after detailed routing
     - see runs/r28_eviction.rst
     - die 148.4 x 222.6
   * - r29 (lines free from their first read word, blocked faces)
     - 4429875 (ECO stage from f685517; first start 9690938 stopped in global routing), variants base, base_eco, base_vt
     - GDS, views and views check; make signoff: slack fails (l2_return_out[88] -0.1 ps at SS), see runs/r29_free_lines.rst
     - -32.0 after the tree, -1.0 at global route, -49.4 after the ECO's extraction, -3.5 after its routing, +0.3 after the swaps (flow's extraction, SS); -0.1 in sign-off
     - 0 after the swaps; -0.1 in sign-off
     - -4.2 after the ECO's extraction, +2.1 after its routing, +2.1 after the swaps
     - 0
     - 0 from the router after each routing
     - see runs/r29_free_lines.rst
     - die 148.4 x 222.6
   * - r30 (urgent from the last free line, misses wait for the reader)
     - 8729d77 (flavour swap from 5e93c6d; first start bc399db stopped at the floorplan, 54.76% starting utilization), variants base, base_eco, base_vt
     - ECO stage, first round's detailed routing under way when recorded; no GDS, views or sign-off yet
     - -40.9 after the tree, -0.6 at global route, -42.3 on the ECO's first extraction (flow's extraction, SS)
     - -1,486.6 on the ECO's first extraction
     - -12.9 before the hold repair at global route, +10.0 after it, -1.7 on the ECO's first extraction
     - 0
     - 0 from the router after detailed routing (four optimization iterations, 49 minutes on 14 threads)
     - 88,577 synthesized, 13,170.3 um2 of cells (53.97%)
     - die 148.4 x 222.6

Records: r01_trial_depth8.rst, r02_depth4_stitched.rst, r03_cts_trial.rst,
r04_own_tree_route.rst, r05_windowed_scan_route.rst, r06_track_grid.rst,
r07_scan_reorder_route.rst, r08_mesh_route.rst, r09_eco_reroute.rst (r09 and r10), r11_grt_hold_route.rst, r12_route_hold.rst, r13_bufx12_tree.rst, r14_clean_rebuild.rst, r15_cloned_gates.rst, r16_release.rst, r17_cloned_tree.rst, r18_cloned_tree_signoff.rst, r20_gate_sizing.rst (r20 to r22), r24_clean_signoff.rst (r23 and r24), r25_repair.rst (r25 and its sign-off), r27_allocator.rst, r28_eviction.rst, r29_free_lines.rst, r30_first_shortage.rst.
