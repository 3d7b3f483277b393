Runs
====

Every run that decided something, in order. Timing is at SS for setup and FF
for hold, in the func mode, with scan flops, clock gates, 5% OCV and the
specification's uncertainty, and with ideal clocks before the clock tree.
Figures that rest on the fakeram views (typical only) or on an early cluster
abstract are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - cluster_n12_place
     - cgra_cluster, N_CPE = 12
     - global and detailed placement
     - +88
     - 0
     - -10.7 (before repair)
     - 0 (trial global route)
     - not routed
     - 48,872 cells, die 127.1 x 132.8 um, 55%
     - cluster_n12_place.rst
   * - tile_n12_place
     - cgra_tile, early cluster abstract at N_CPE = 12
     - global and detailed placement
     - +65.6
     - 0
     - -7.8 (before repair)
     - not run
     - not routed
     - 22,813 cells, die 337.1 x 278.9 um, 50.9% of its own area
     - tile_n12_place.rst
   * - place_n12_two_header_inbox
     - both levels, N_CPE = 12, two-header inbox, clean clone of 0a54ce8
     - global and detailed placement (make check)
     - +35.9 (cluster), +38.4 (tile)
     - 0
     - -11.3 (cluster), -31.0 (tile), before repair
     - not run
     - not routed
     - cluster 51,429 cells at 54.1%; tile 23,876 cells, die 357.2 x 276.8 um, 50.8% of its own area
     - place_n12_two_header_inbox.rst
   * - bench_budget_one_header_inbox
     - cgra_tile RTL
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - budget run 7.32 cycles per header
     - bench_budget_one_header_inbox.rst
   * - cluster_n8_place
     - cgra_cluster, N_CPE = 8 (package copy), two-header inbox, clone of 0a54ce8
     - global and detailed placement (make check)
     - +63.0
     - 0
     - -8.0 (before repair)
     - not run
     - not routed
     - 43,552 cells, die 130.2 x 125.3 um, 53.9%
     - cluster_n8_place.rst
   * - tile_n8_place
     - cgra_tile, early cluster views at N_CPE = 8
     - global and detailed placement (make check)
     - +63.7
     - 0
     - -16.2 (before repair)
     - not run
     - not routed
     - 23,876 cells, die 346.2 x 263.8 um (1.31 to 1), 51.6% of its own area
     - tile_n8_place.rst
   * - cluster_n8_route
     - cgra_cluster, N_CPE = 8, d7dcfdf
     - clock tree, routing, GDS, whole sign-off (SIGNOFF FAIL, misses listed)
     - +68.7 (sign-off)
     - 0
     - -5.5 (sign-off, 9 endpoints)
     - 0
     - 1 router marker (M1)
     - 47,342 cells, die 130.2 x 125.3 um, 58% after routing
     - cluster_n8_route.rst
   * - tile_n8_route
     - cgra_tile on the routed cluster views, bbfdd32
     - clock tree, routing, GDS, whole sign-off (misses listed)
     - -78 (sign-off, scan_in paths); +40.9 (flow SDC)
     - -171
     - -8.1 func, -13.0 shift (sign-off)
     - 0
     - 1 router marker (M2)
     - 33,245 cells, die 346.2 x 263.8 um
     - tile_n8_route.rst
   * - tile_n8_balance
     - cgra_tile on the routed cluster views, scratch work area, 3d35c1d
     - clock tree with the balance, routing, GDS; flat timing and clock-tree report
     - +10.5 (flow, after global routing); flat +35.5
     - 0
     - +4.0 (flow); flat -16.4, -13.5 across the cluster edges
     - 0
     - 0 router violations
     - 17 balance buffers, 2,864 + 868 hold buffers
     - tile_n8_balance.rst
   * - signoff_pass2
     - both levels, make signoff on a clean clone (cluster fd0e1aa, tile 1c5b8a1)
     - both levels to GDS, whole sign-off at each, own checks
     - cluster +37.1, tile -5.7 (sign-off); flat -35.7
     - tile -5.7
     - cluster -1.8 (TT), tile -10.9 (sign-off); flat -10.9
     - 0 at both levels
     - cluster 2 router markers (M1); tile 0 router markers, 1 M3 marker in sign-off
     - cluster 47,830 cells at 58.2%; tile 35,191 cells, 55.8% of its own area
     - signoff_pass2.rst
   * - coverage_without_budget
     - cgra_tile RTL, bench without the budget run (scratch configuration, not committed), 4a41cdc
     - coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - coverage 100% lines, 99.7% branches; mutants 30/30 and 18/20 (default draw), 27/30 and 18/20 (seed 2)
     - this table
   * - route_eco_trials
     - cgra_cluster and cgra_tile, second pass's routed databases; trials in scratch work areas, three cluster runs in its work area, 94432f8 and later
     - repair on the routed database and detailed routing of the changed nets
     - tile +3.6 (flow, after the step)
     - 0 (tile)
     - tile -4.4 in func mode (own session, after the step); cluster not reached
     - n/a
     - tile 0 router markers; cluster stopped on DRT-1231 in all three runs
     - tile 15 slews over 320 ps; cluster 203 hold buffers before routing
     - route_eco_trials.rst
   * - signoff_pass3
     - cgra_cluster from the second pass's routed database (fill step at 077dc90), cgra_tile rebuilt from synthesis (started at 077dc90, fill step with route_eco.tcl of 7dbb3e2), in the build area, steps of make signoff one by one
     - routing ECO at both levels, GDS, whole sign-off at each with --record, own checks
     - cluster +36.7, tile +24.4 (sign-off); flat -59.8 (scan_in[20] into u_cluster2, func)
     - 0 at both levels
     - cluster +3.5, tile +2.4 (sign-off); flat -3.6 (out of u_cluster1)
     - 0 at both levels
     - 0 router markers at both levels; none in sign-off's routing check or deck
     - cluster SIGNOFF PASS, 47,990 cells at 58.3%; tile SIGNOFF OPEN, 33,582 cells, 55.2% of its own area, 9 slews over 320 ps
     - signoff_pass3.rst
   * - mutants_cluster_regs
     - cgra_cluster RTL through the tile's bench, 8bce442 against f5731d5
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 30/30 and 20/20 (27/30 and 16/20 before), same draw
     - mutants_cluster_regs.rst
   * - tile_views_trials
     - cgra_tile on early cluster views of the fourth pass's cluster tree database, scratch work area, 6 threads unless noted, f5731d5 with the changes of a3d6c54 and 2f39ad6
     - global route (trial 5); placement for trials 1 to 4
     - -14.2 (flow SDC, global-route parasitics; estimate)
     - -22.6
     - +3.7
     - 0
     - not routed
     - 698 slew buffers and 404 hold buffers at global route; 4 slews over their limits; trials 2 and 3 diverged in global placement
     - tile_views_trials.rst
   * - tile_grt_pass4_trials
     - cgra_tile on early cluster views of the fourth pass's cluster tree database (scratch latency files), 52f37b8, 6 threads
     - global route and its repair (trials 6 and B), detailed routing stopped in its third iteration (trial B); global placement (trial A)
     - not read
     - not read
     - -174.1 (trial 6, header SRAMs, before hold repair); trial B -48.2 before hold repair, +3.4 after it (flow's figure with its 4 ps margin)
     - 0 after 22 rounds (trial 6), 0 after 9 rounds (trial B)
     - 1,186 violations after two optimization iterations (trial B), stopped
     - trial A (routability rounds) diverged, GPL-0305; trial B: 232 slew buffers, M6 22.67%
     - tile_grt_pass4_trials.rst
   * - signoff_pass4
     - cgra_cluster rebuilt on a new machine (placed at 088e3d2, routed at 52f37b8, fill step and views at 260a10e); cgra_tile rebuilt from synthesis on those views at 260a10e, in the build area, steps of make signoff one by one
     - cluster: routing ECO (third attempt, after two DRT-1231 stops), GDS, views, whole sign-off with --record, own checks of the cluster alone; tile: global route and its repair, detailed routing stopped after its first optimization iteration; trials C and D of the tile's global route (scan_in margin out; spine buffers in); tile rebuilt with the scan-buffer hook to global route (setup -61.2 with the flow's margin, -11.2 in sign-off's terms, at u_cluster2/scan_in[5]; scan pin slew 84.5 ps)
     - cluster +46.3 (sign-off); tile -13.3 after global route's repair with the flow's SDC (u_cluster2/scan_in[5], timed 50 ps tighter than sign-off)
     - 0 (cluster)
     - cluster +3.1 (sign-off); tile +3.35 after global route's repair (flow's figure, 4 ps margin)
     - 0 at both levels (tile after 10 rounds, M6 at 10%)
     - cluster 0 router markers; tile 16,259 and 1,738 violations after the initial pass and first iteration, stopped
     - cluster SIGNOFF PASS, 48,092 cells at 58.4%; tile: 187 slew buffers at global route, scan wires to the south clusters up to 433 ps of slew (70.7 ps with spine buffers, trial D)
     - signoff_pass4.rst
   * - tile_route_pass4
     - cgra_tile on the fourth pass's cluster views, rebuilt from detailed placement (d5622ca) and global route (9035c8a) in the build area of signoff_pass4, 6 threads, detailed routing 8
     - detailed placement with the sized scan buffers, clock tree, global route with the second slew repair, detailed routing, routing ECO (two rounds), GDS, whole sign-off with --record, our own checks of both levels
     - +2.6 (sign-off, m_axis_tready into u_egress); flat timing -0.3 (u_cluster2 to scan_out[20])
     - 0 (sign-off)
     - +2.5 (sign-off); flat timing +2.5
     - 0 after 10 rounds
     - 15,441 to 0 in eight iterations; DRC and LVS clean (sign-off)
     - SIGNOFF FAIL: 24 supply pins of the 12 kept scan buffers on no net (grid, ir), one clock pin at 123.66 ps at TT (F15), a pending row with nothing under it; budget run open; 34,483 leaf instances, 55.4% of the own area
     - tile_route_pass4.rst
   * - tile_route_pass5
     - cgra_tile on the fourth pass's cluster views, rebuilt from detailed placement as one make -f flow/tile.mk tile-final at c8395a5 (supplies of the kept scan buffers tied; far clock sinks moved) in the build area of signoff_pass4, 6 threads, detailed routing 8; sign-off at 2d54a87
     - detailed placement, clock tree with cts_far_sinks (4 registers moved), global route, detailed routing, routing ECO (two rounds, 207 hold buffers), GDS, whole sign-off with --record, our own checks of both levels
     - +4.7 (sign-off, m_axis_tready into u_egress); output setup -17.5 (u_cluster2/scan_out[1] to scan_out[20]); flat timing -23.2 on that path
     - 1 (sign-off, output_setup/func/SS)
     - +4.0 (sign-off); flat timing +3.1
     - 0 (extra rounds)
     - 15,492 to 0 in seven iterations (1 h 26 min); DRC and LVS clean (sign-off)
     - SIGNOFF FAIL on output setup alone; grid, IR drop (1.65%), clock slew (42.1 ps at TT) and slew pass; budget run open; 34,289 leaf instances, 55.4% of the own area
     - tile_route_pass5.rst
   * - tile_route_pass6
     - cgra_tile, the fifth pass's routed layout through the routing ECO again, with its timing brought to sign-off's (eco_timing.tcl), as one make -f flow/tile.mk tile-final at 721e3ae in the build area of signoff_pass4, ECO and routing 8 threads; sign-off at 64bedcf with the two rows that now pass taken out of signoff/pending
     - routing ECO (two rounds: 1 split buffer on scan_out[20], 219 hold buffers, 5 resized), fill, GDS, whole sign-off with --record, our own checks of both levels
     - +4.7 (sign-off, m_axis_tready into u_egress); output setup +8.3 (u_cluster2/scan_out[1] to scan_out[20]); flat timing +2.8
     - 0 (sign-off)
     - +4.0 (sign-off); flat timing +3.1
     - not rerun (tile_route_pass5)
     - ECO routing 628 to 0 and 200 to 0; DRC and LVS clean (sign-off)
     - SIGNOFF OPEN: 25 passed, open only on the budget run's checks (bench, coverage, mutants, gatesim); IR drop 1.65%, clock slew 42.1 ps at TT; 34,302 leaf instances, 55.4% of the own area
     - tile_route_pass6.rst
   * - bench_budget_fixed_latency
     - cgra_tile and cgra_cluster RTL, two-header outbox with fixed slot start and offer times; scratch copies of 6e0ca34 for the range, make coverage on a clean clone of cf16c50, regs run at ef17a2d
     - testbench, coverage and mutants at both levels; cluster synthesis and floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - budget 4.00 and workload 4.00 cycles per header, twelve runs in 36.3 s; tile coverage 100% of 941 lines and 378 branches, mutants 28/30 and 20/20; cluster coverage 100% of 449 lines and 178 branches, mutants 29/30 and 20/20 (cf16c50); cluster 46,137 cells at synthesis, die 134.352 x 129.060 um at 54%
     - bench_budget_fixed_latency.rst
   * - place_fixed_latency
     - both levels, RTL of cf16c50, CI (.ci/run) on a clean clone of 9380738, beside the rebuild's routing; placed timing by make cluster-report and tile-report in that clone
     - global and detailed placement (make check), the tile on early cluster views; CI passed in 3,604 s
     - cluster +44.7 (scan_en into an outbox slice); tile -28.4 (u_cluster2 to scan_out[24], early views, ideal clocks), shift +824.2
     - cluster 0, tile -28.4
     - cluster -20.8, tile -14.4 (before the tree's repair)
     - not run
     - not routed
     - cluster 45,160 cells, die 134.352 x 129.060 um, 54.1%, six chains of at most 1,535 flops; tile die 352.13 x 271.35 um (1.30 to 1), 51.7% of its own area
     - this table
   * - signoff_pass7
     - both levels, make signoff on a clean clone of cf16c50 in a new build area, restarted at d87c3d6 after global route; flow 6 threads, detailed routing 14 (8 before)
     - cluster: synthesis to detailed routing, then the routing ECO (running when recorded); tile not started
     - cluster +10.5 after the tree, +11.3 at global route (flow, 10 ps margin), +27.2 routed before the ECO
     - cluster 0 routed before the ECO
     - cluster +1.9 after the tree, +4.0 at global route (988 hold buffers), -0.7 routed before the ECO (1 endpoint; 254 hold buffers in its first round)
     - cluster 0 after three extra rounds
     - cluster router 24,669 to 0 in 1 h 51 min (5,183, 4,489 and 193 after rounds 1 to 3)
     - cluster 45,160 cells placed, 54.1%, six chains of at most 1,535 flops; 30 slew misses routed before the ECO
     - signoff_pass7_pass8.rst
   * - signoff_pass8
     - both levels, make signoff on a clean clone of 6b21995 in a new build area; flow 6 threads, detailed routing 14; CI on another clean clone beside it
     - cluster: synthesis to detailed routing (figures as signoff_pass7), then the routing ECO, stopped once on DRT-1231 and running again when the session ended; tile not started; CI passed in 3,893 s
     - as signoff_pass7
     - as signoff_pass7
     - as signoff_pass7
     - as signoff_pass7
     - cluster router 24,669 to 0 in 1 h 17 min; ECO router 1,759, 1,509, 1,491 after three rounds of its second start
     - as signoff_pass7
     - signoff_pass7_pass8.rst
   * - bench_port_defects
     - cgra_tile RTL, tests at 627bbc6 on the RTL before and after the fix of 25742db (line rate after a full header buffer, APB completions around each reset)
     - testbench (signoff bench, both clones)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stalls 7.766 to 4.000 cycles per header after an egress hold, 7.739 to 6.000 at L = 24; apb_reset 6 of 30 reads wrong to none; core_reset 7 and 8 reads without pslverr reading zero to none; twelve runs 45.1 s under load
     - bench_port_defects.rst
   * - ci_port_fixes
     - both levels, CI (.ci/run, empty environment) on clean clones of 035e0c1 and f2f81e4, beside the rebuild at nice 19
     - cases-check, coverage, mutants and make check (both levels placed, the tile on early views); passed in 3,904 s and 3,645 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - at f2f81e4: tile coverage 100% of 947 lines and 382 branches, mutants 27 of 30 and 20 of 20; cluster 100% of 449 and 178, 29 of 30 and 20 of 20; twelve runs 39.4 s; tile placed at 51.7% of its own area, cluster 54.1%
     - this table
   * - signoff_pass9
     - both levels, RTL of 25742db, steps of make signoff one by one in one clone over three sessions (cluster at 6b21995 with 32700a5's ECO edits; tile global route at 826f313, routing ECO at 8ee8fe1 and with the hold trim at 91ded0c; last sign-offs on the bench of 2d4bbb4); flow 6 threads, detailed routing 14
     - both levels to GDS and sign-off; our own checks of both final layouts
     - cluster +45.1 (sign-off); tile +17.2 at the outputs, +18.5 inside (sign-off; -10.3 before the hold trim); flat +15.2
     - 0 at both levels (tile -37.1 before the hold trim)
     - cluster +3.4, tile +0.7 (sign-off); flat +0.7
     - 0
     - cluster router 24,669 to 0 in 2 h 19 min, ECO 1,759 to 0; tile router 12,903 to 0 in 1 h 01 min, ECO 682 to 0 after a DRT-1231 restart, trim 35 to 0; DRC clean at both levels
     - cluster 51,935 leaf instances, 59.0% routed, SIGNOFF PASS; tile 34,841 leaf instances, 55.4% routed, SIGNOFF PASS
     - signoff_pass9.rst
