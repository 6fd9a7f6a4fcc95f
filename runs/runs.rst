Runs
====

One row for each run of the flow. Up to P5, setup and hold are the worst slack at SS after placement, with ideal clocks, placement parasitics, 5% derates and 10% on the macros, and hold at FF is before any hold repair. From C1 on, the stage reached gives the database that the figures come from, and clocks are propagated. Overflow is the global placer's estimate of overflowed routing tiles up to P5 and the global router's total from C2 on. Each run that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - ck_lane setup WNS / TNS (ps)
     - Other clocks, setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - S1
     - 102c12e
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 93,614, 24,278 um2 with macros
     - ``S1-first-synthesis.rst``
   * - S2, S3
     - 102c12e
     - synthesis (``FINE_DEPTH`` 7 and 8)
     - 
     - 
     - 
     - 
     - 
     - 93,740 and 101,209
     - ``S1-first-synthesis.rst``
   * - P1
     - before e8cfe00
     - placement
     - -38.0 / -424.9
     - ck_half not timed
     - +28.4 / -14.4
     - 
     - 
     - 
     - ``P1-lost-ck-half.rst``
   * - P2
     - before e8cfe00
     - detailed placement failed
     - -30
     - 
     - 
     - 2.5%
     - 
     - 269 cells not legalized
     - ``P2-front-end-regions.rst``
   * - P3
     - e8cfe00
     - placement
     - +2.1 / 0
     - ck_half +123.0, ck_quarter +121.5, aclk +473.9
     - +28.5 / -14.3
     - 2.0%
     - 
     - 105,298 placed, 13,842 um2 of cells
     - 
   * - P4
     - clock muxes as kit cells
     - placement
     - -64.1 / -849.3
     - ck_half +64.8, ck_quarter +366.4, aclk +470.0
     - +28.4 / -15.7
     - 2.0%
     - 
     - 105,630 placed
     - ``P4-hunt-timer-path.rst``
   * - P5
     - bd6e14f
     - placement
     - -4.1 / -8.4 (3 endpoints)
     - ck_half +116.6, ck_quarter +100.3, aclk +520.6
     - +26.0 / -15.7
     - 2.0%
     - 
     - 105,368 placed, 13,849 um2 of cells
     - ``P4-hunt-timer-path.rst``
   * - P6
     - 337b136
     - placement
     - -23.0 / -198.0 (10 endpoints)
     - ck_half +54.1, ck_quarter +138.7, aclk +468.7
     - +28.6 / -14.3
     - 
     - 
     - 105,672 placed, 13,894 um2 of cells
     - 
   * - C1
     - 337b136 and edits up to f935c70
     - clock trees (six attempts on one placement)
     - -503.6 to -40.1 before repair
     - 
     - -689.6 to -258.8 before repair
     - 
     - 
     - 21,324 hold buffers with SS and FF in one session
     - ``C1-clock-trees.rst``
   * - G1
     - f935c70
     - global route stopped
     - 
     - 
     - 
     - 132 (probe)
     - 
     - 
     - ``G1-scan-enable-overflow.rst``
   * - C2
     - 9b2a8c6
     - clock trees, setup at SS, hold at FF
     - -0.2 (SS, after setup repair)
     - 
     - +2.7 at FF after hold repair
     - 
     - 
     - 13,538 hold buffers, 28,178 um2
     - ``C1-clock-trees.rst``
   * - C2
     - 765e138
     - global route and repair at SS
     - +1.1
     - 
     - -11.2 at SS
     - 0
     - 
     - 28,245 um2, 49%
     - ``G1-scan-enable-overflow.rst``
   * - C2
     - 765e138 (route), 823d14e (fill and GDS)
     - detailed route, fill, GDS, signoff groups
     - SS -5.6 (1 endpoint); TT and FF met
     - ck_half, ck_quarter, aclk met at every corner
     - func: SS -13.4, TT -30.3, FF -45.0 (208 endpoints); shift hold and removal fail
     - 0
     - 0 from the router; signoff drc passes
     - 114,480 cells, 50.0% without the keep-out
     - ``C1-clock-trees.rst``
   * - E1
     - 89a13ac
     - ECO at FF on the C2 database, stopped
     - 
     - 
     - FF -28.0 before (OpenROAD's own extraction; signoff gives -45.0)
     - incremental global route failed (GRT-0116)
     - 
     - 29 hold buffers, 1,000 nets to route again
     - 
   * - E2
     - 4af4fd2 (ECO script before commit)
     - ECO at FF on the C2 database, stopped by hand
     - 
     - 
     - FF -28.0 before, on the extraction held in memory (the same SPEF read back gives -45.0)
     - global route finished with congestion allowed
     - 
     - 38 hold buffers for 744 endpoints, 1,172 nets to route again; detailed route at 40 GB on 4 threads
     - ``D1-grid-and-shift-clocks.rst``
   * - D1
     - 4af4fd2
     - clock trees (tree, shift balance, setup at SS, hold at FF in func and in shift mode)
     - -8.3 (SS, after setup repair)
     - 
     - +5.0 at FF after shift-mode hold repair
     - 
     - 
     - 13,562 func and 2,293 shift hold buffers, 28,387 um2, 50%
     - ``D1-grid-and-shift-clocks.rst``
   * - D1
     - 4af4fd2
     - global route and repair at SS (slew margin 20%, setup margin 10 ps)
     - +5.5
     - 
     - -22.4 at SS
     - 0
     - 
     - 1,456 buffers in 750 nets for slew, 28,616 um2, 50%
     - ``D1-grid-and-shift-clocks.rst``
   * - D1
     - 4af4fd2 (route), b5f5498 (final database and GDS)
     - detailed route, fill, GDS, whole signoff run
     - setup met in both modes at every corner
     - ck_half, ck_quarter, aclk met at every corner
     - func: SS -21.0, TT -46.6, FF -76.9 (686 endpoints); shift: SS -98.2 (73), FF -84.3 (816)
     - 0
     - 0 from the router after 7 passes (112 minutes, peak 48 GB)
     - 118,104 cells, 50.6% without the keep-out
     - ``D1-grid-and-shift-clocks.rst``
   * - T1 to T4
     - a1d16d7 (scripts before commit)
     - clock-tree step alone on the D2 placement, TT on placement estimates
     - 
     - 
     - 
     - 
     - 
     - ck_lane p99 / max arrival: T1 (as D1) 348.0 / 372.5 ps, T2 (clusters of 20, 20 um) 370.1 / 398.2, T3 (T2 and repair_clock_nets at 40 um) 412.5 / 432.3, T4 (long nets split) 325.7 / 353.3
     - ``D2-tree-nets-and-route-repair.rst``
   * - D2
     - a1d16d7
     - clock trees (tree with long nets split, shift balance, setup at SS, hold at FF in func and in shift mode)
     - -8.6 (SS, after setup repair)
     - 
     - +1.9 at FF after func hold repair
     - 
     - 
     - 12,897 func and 1,868 shift hold buffers, 28,359 um2, 50%
     - ``D2-tree-nets-and-route-repair.rst``
   * - D2
     - a1d16d7
     - global route, repair at SS, then hold rounds at FF func, FF shift, SS shift and SS func
     - +9.7
     - 
     - FF func -36.1 before, -3.3 (1 endpoint) after; FF shift -20.3 before, +10.0 after; SS shift -61.6 before, +12.7 after; SS func +28.3
     - 0
     - 
     - 5,391, 123 and 142 hold buffers in the rounds, 28,967 um2, 51%
     - ``D2-tree-nets-and-route-repair.rst``
   * - D2
     - a1d16d7
     - detailed route, still iterating on one violation when recorded
     - 
     - 
     - 
     - 0
     - 61,176 after the first pass, 1 from about the 15th pass on (over 4 hours, 12 threads, peak 47.7 GB)
     - 20,421 hold buffers in all
     - ``D2-tree-nets-and-route-repair.rst``
   * - D2
     - e74cd96
     - detailed route again from the same global routes, capped at 16 passes
     - 
     - 
     - 
     - 0
     - 61,176 after the first pass, 1 after the 14th and 15th (126 minutes, 12 threads, peak 48.8 GB): an M3 spacing to a VDD via landing
     - 
     - ``D2-tree-nets-and-route-repair.rst``
   * - E3
     - (scripts before d04ac41)
     - buffer ECO trial on D1's routed database, one round at FF in func mode, stopped after its global route
     - 
     - 
     - FF -66.2 before, -6.6 after (OpenROAD, 5 ps margin)
     - 
     - 
     - 2,510 hold buffers, 4,756 nets torn up; 19 minutes of incremental global routing
     - ``D2-tree-nets-and-route-repair.rst``
   * - D2
     - 3b71449
     - fill, swap ECO (6 rounds, 73 swaps), final, GDS, views
     - +11.2 (SS, OpenROAD on the written SPEF)
     - 
     - +17.8 / +3.9 func; SS -4.5 in shift (OpenROAD)
     - 0
     - 1 router marker
     - 122,548 cells, 28,967 um2, 51.3% outside the keep-out
     - ``D2-tree-nets-and-route-repair.rst``
   * - D2b
     - 49565d1
     - the swap ECO again on D2's filled database, with the clock gates' arcs unconditioned in its libraries (245 swaps), final, GDS, views
     - +11.2 (SS, sign-off)
     - 
     - func met at every corner; shift FF -5.6 on 12 endpoints (sign-off)
     - 0
     - 1 router marker (the same as D2)
     - 122,548 cells, 51.3% outside the keep-out, SLVT 7.8%
     - ``D2-tree-nets-and-route-repair.rst``
   * - A1
     - 6098e14 to 7b94466 (scripts)
     - analysis of D2's final and tree databases: insertion budget stage by stage, hold classes before and after the repair at the tree
     - 
     - 
     - func FF before repair: 3,593 endpoints, -201.8
     - 
     - 
     - D2's cells by kind: 20,397 hold buffers of 122,559
     - ``A1-clock-budget-and-hold-classes.rst``
   * - K1 to K4
     - (scripts before b2354e7)
     - clock-tree step alone on the D2 placement, SS on placement estimates
     - 
     - 
     - 
     - 
     - 
     - ck_lane latest arrival and skew: K1 (macro buffer one level up) 448.4 / 84.6 ps, K2 (beside the pin, fed one level up) 446.4 / 82.7, K3 (two levels up) 453.4 / 89.7, K4 (macro branches after the root delay, SLVT muxes) 454.5 / 76.7; D2's tree 442.0 / 78.2
     - ``F2-clock-trees-and-hold-at-cause.rst``
   * - F1
     - b2354e7
     - new RTL (4b7cb42), fixed die, macro branches after the root delay; cut off during global routing
     - 
     - 
     - 
     - 
     - 
     - tree at SS: ck_lane 375.7 to 450.6 ps, ck_half up to 431.8; hold buffers at the tree 6,357 and 2,634
     - ``F2-clock-trees-and-hold-at-cause.rst``
   * - F2
     - 6f1421a
     - from an empty build folder to global route: macro branches at the ck_lane root buffer
     - +10.6 (SS, global routes)
     - 
     - SS +26.8 after the last round; FF func -34.0 before its round, -0.7 after
     - 0
     - 
     - 93,818 synthesized cells; 114,547 at global route (12,333 hold buffers), 46.3% at the floorplan
     - ``F2-clock-trees-and-hold-at-cause.rst``
   * - F2
     - 6f1421a (flow), 2f643fa and 3e626fa (sign-off)
     - detailed route (13 passes, 7,237 s, peak 48.1 GB), fill, swap ECO (45 swaps at FF func, 449 at FF shift, 1 at TT shift, 21 at SS shift, 1 put back), final, GDS, views; two whole sign-off runs
     - +17.0 (SS, sign-off)
     - 
     - func met at every corner; shift TT -5.7 on 6, FF -40.8 on 174 (sign-off)
     - 0
     - 0 router markers; sign-off drc and routing pass
     - 114,557 cells, 50.2% outside the keep-out, SLVT 8.7%; SIGNOFF OPEN with 27 checks passing
     - ``F2-clock-trees-and-hold-at-cause.rst``
   * - H1
     - b913922 (flow)
     - trials on F2's databases: shift parts with SLVT scan-clock legs and the FF check, tree repairs, global route and its four rounds; no detailed route
     - 
     - 
     - shift FF before repair -89.4 (2,323 endpoints); FF shift round on the global routes -8.4 before (F2's tree: -60.3 on 676), none under zero at FF or TT after the rounds (TT +5.5); SS setup +10.2 after the last round
     - 
     - 
     - aclk 18.2 ps ahead of ck_lane at FF (F2 56.6); hold buffers 9,788 at the tree, 10,988 at global route (F2 9,323 and 12,331)
     - ``H1-shift-hold.rst``
   * - M1
     - d77f491 (trials), 407f676 (grid)
     - first detailed-route pass on F2's ``5_1_grt.odb``, stopped by 20% of pass 0: allocator and thread trials, then the rails' V1 cuts
     - 
     - 
     - 
     - 
     - 
     - router memory at 20% of pass 0: 26.1 to 27.5 GB with any allocator or thread count, 17.4 GB with one V1 cut every 0.54 um on the rails (F2 27.5 GB)
     - ``M1-router-memory.rst``
   * - R1
     - d2719f6
     - slew on F2's ``5_1_grt`` and ``5_2_route`` at SS and FF by net class; repair sessions of a slew stage on the routed database at SS, TT and FF; its detailed route at SS stopped at 9.0 GB (a whole-block route again, 678 s at 4 threads)
     - 
     - 
     - 
     - 
     - no routed result
     - slew pins before routing again: SS 40 to 1, TT 28 to 0, FF 71 to 0 with 75, 4 and 5 buffers; scan-enable nets routed up to 44% over their estimates at FF
     - ``R1-slew-after-route.rst``
   * - T1
     - 7ca1b38
     - tree part alone on copies of F2's ``3_place.odb``: designed trunks (1a to 1h), clock gate copies (2d, 2f, 2g), divider flops on the port net as a netlist change (3g); no shift, repair or route
     - 
     - 
     - func before repair, 1g: SS -27.4 (814 endpoints), FF -49.7 (2,609); baseline SS -57.6 (1,024), FF -54.2 (2,627)
     - 
     - 
     - placement estimates at SS: 1g ck_lane 380.7, ck_half 433.5, skew 49.4 / 67.7, spread 77.7 ps (stock tree 432.2, 435.6, 69.4 / 42.3, 52.8); 3g ck_half 405.6 ps
     - ``T1-designed-clock-trunk.rst``
   * - S4
     - e0ff891, 3322c22, 28d71f8 (branch, not merged)
     - synthesis and function checks of two divider clocks (the pin; a mux of their own); the mux form through placement and the tree part with the designed trunk (T3a, T3b)
     - 
     - 
     - 
     - 
     - 
     - 93,818 and 93,792 cells; ``make early`` fails ``sdc`` and ``exceptions`` on the pin form and passes on the mux form; divider flop clock pins at SS 70.7 ps (T3b) against 70.4 behind the lane mux (F3)
     - ``S4-divider-flops-on-the-pin.rst``
   * - T2
     - fad2b12
     - designed trunk 1g with the divider flops on the pin's net, on F3's ``3_place.odb``: clock step and global route with its four rounds; no detailed route
     - +9.2 (SS, after the last round)
     - 
     - rounds: FF func -15.6 to +9.3, FF shift -46.2 to +9.5
     - 0
     - 
     - global-route estimates at SS: ck_lane 386.2, ck_half 403.0, skew 68.9 / 62.7, spread 65.7 ps (F3: 458.8, 445.7, 84.2 / 55.6, 53.4); 12,089 hold buffers (F3 14,279)
     - ``T2-designed-trunk-to-global-route.rst``
   * - T4
     - fad2b12
     - designed trunk 1g with the RTL's dividers, on F3's ``3_place.odb``: clock step, global route with its four rounds, and the detailed route to 80% of its first pass
     - +10.0 (SS, after the last round)
     - 
     - rounds: FF func -20.3 to +8.6, FF shift -34.7 to +9.8
     - 0
     - 
     - global-route estimates at SS: ck_lane 408.8, ck_half 429.2, skew 90.7 / 72.2, spread 72.3 ps (F3: 458.8, 445.7, 84.2 / 55.6, 53.4); 11,856 hold buffers (F3 14,279); detailed route at 80% of its first pass: 43,932 violations after 46:40 (F3 32,966 after 32:19), stopped; the stock tree stays the default
     - ``T2-designed-trunk-to-global-route.rst``
   * - F3
     - 5dff353
     - one ``make signoff`` from a fresh clone, no swap: through global route and its four rounds, then the detailed route, stopped half way through its third pass (session time)
     - +9.8 (SS, after the last round)
     - 
     - rounds: FF func -20.9 to +5.0, FF shift -43.4 to +10.0, SS shift -12.1 to +10.4
     - 0
     - router at 10,772 violations when stopped
     - 1 h 38 min to global route, first two route passes 1 h 49 min at 12 threads; router peak 36.3 GB resident (F2 48.1); global-route estimates at SS: ck_lane 458.8, ck_half 445.7, skew 84.2 ps
     - ``F3-clean-run-stopped.rst``
   * - L1
     - 3c9ee0d
     - global route and its four rounds on F3's ``4_cts.odb`` with the lower layers reserved more (A: 60, 45, 30% on M2 to M4, 15% above; B: 50, 40, 25%, 15%), and A's detailed route to 40% of its first pass at 6 threads
     - A +8.9, B -0.1 (SS, after the last round; F3 +9.8)
     - 
     - A: FF func -16.6 to +9.1, FF shift -21.6 to +8.9
     - 0
     - A at 30% of the first pass: 9,150 violations (F3 12,051)
     - M2 demand 428,416 (F3) to 251,176 (A) and 311,553 (B) edges, wire 1,316,450 um (A) against 1,284,730; A is the flow's setting from 3c9ee0d
     - ``L1-route-layer-reserve.rst``
   * - F4
     - 3c9ee0d
     - one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone, no swap, to its end in 6 h 31 min: route, ECO, GDS, views, sign-off run and own checks
     - +13.5 (SS, sign-off)
     - 
     - sign-off: FF -0.9 on 1 endpoint in each mode; SS and TT met
     - 0
     - 0 router markers after 16 passes (3 h 26 min at 14 threads); sign-off DRC and LVS pass
     - 117,542 cells, 50.7%; router peak 36.4 GB resident; SIGNOFF FAIL (the 0.9 ps hold miss and three stale pending rows); clock-report at SS: ck_lane 423.6, ck_half 432.6, skew 70.7, spread 50.2 ps
     - ``F4-clean-run.rst``
   * - F5
     - fa6dfe8
     - F4's build from the ECO stage: the clock-leaf hold step (``flow/eco.tcl``), final, GDS, views, sign-off run and own checks
     - +9.2 (SS, sign-off)
     - 
     - sign-off: met at every corner in both modes; worst +0.04 (shift, FF), +0.6 at F4's miss
     - 0
     - as F4; sign-off DRC and LVS pass
     - 71 cells swapped, one of them a clock leaf (SL to L); SIGNOFF FAIL only on the two pending hold rows that F5 made stale, removed after it; clock-report as F4
     - ``F5-hold-eco.rst``
   * - K1
     - 67b2844, 6091fc2
     - global route (stopped there): release 1.1's divider gates and tree step
     - +12.6 (SS, global routes)
     - 
     - +25.4 (SS, func) after the rounds
     - 0
     - 
     - 109,163 cells at the global route, 50%; clock-report at SS on the global routes: ck_lane 358.7, ck_half 374.7, skew 71.1, spread 61.0 ps
     - ``K1-gated-divider-trees.rst``
   * - F6
     - 349a46e
     - stopped in the repair of the global routes: the router ended the session with GRT-0228 after GRT-0304 on one net (33 min after the start)
     - -209.0 (SS, on the global routes before repair)
     - 
     - 
     - 0
     - 
     - clean ``make signoff`` from a fresh clone; the net and its driver are now held out of setup repair (``ee3f166``)
     - ``F7-clean-run.rst``
   * - F7
     - ee3f166
     - sign-off (``signoff run --record`` by hand after the make run, whose sign-off part refused the two flags together)
     - -0.09 (SS, sign-off)
     - 
     - -0.73 at FF, func and shift (one endpoint); +22.7 at SS in shift mode
     - 0
     - 0 router markers after 6 of 16 passes (54.6 min); DRC and LVS pass
     - SIGNOFF FAIL (slack, clocks, faults); clock-report at SS: ck_lane 365.2, ck_half 344.7, ck_lane skew 94.8, spread 52.1 ps
     - ``F7-clean-run.rst``

   * - K2
     - 2f1c16b (tree step of f60f08a, on F7's placement)
     - tree stage (its global routes are not counted: two make processes shared its build folder)
     - 
     - 
     - 
     - 
     - 
     - clock-report at the tree stage, placement estimates, SS / FF: ck_lane insertion 352.2 / 239.5, ck_lane skew 78.1 / 69.3, ck_half insertion 354.9, worst spread 66.3 / 54.1 ps. A first version that also gave clock gates behind a macro a buffer copy came to 365.0 ps and 90.4 ps of skew at SS
     - ``F10-clean-run.rst``
   * - E1
     - e6406b0 (ECO of F7's routed database)
     - ECO
     - +5.6 (SS, ECO's own extraction)
     - 
     - +5.1 at FF in func and shift mode (ECO's own figures)
     - 
     - 
     - the ECO's setup step swapped one buffer from L to SL and put no hold swap back (F7: -0.1 ps at SS, two swaps put back)
     - ``F10-clean-run.rst``
   * - F8
     - f60f08a
     - tree stage: stopped by the shift-mode check at FF, the aclk scan leg 26.7 ps ahead of ck_lane (at most 20), 15 min after the start
     - 
     - 
     - 
     - 
     - 
     - clean ``make signoff`` from a fresh clone; the leg is now aimed 15 ps behind ck_lane at SS (``29728d6``), which on F8's tree gave 7.9 ps behind at SS and 17.4 ps ahead at FF
     - ``F10-clean-run.rst``
   * - Q1 to Q5
     - trials of the tree step on F10's placement (commit ``6a047c3``), uncommitted until Q5
     - tree stage (placement estimates, SS)
     - Q2: -15.9 / -50.6 before any repair (F10's tree: -13.3 / -62.0)
     - 
     - 
     - 
     - 
     - ck_lane latest / skew at SS against F10's tree (380.1 / 88.1, the coarse-deskew read registers latest behind long feeds of their gates): Q1 (gates' top buffer out, late gates fed from ungated nets, several to a net) 355.3 / 62.6, with the lane 6 and 7 front ends 9 ps later from the added loads; Q2 (one gate a net, the net's registers checked) 352.3 / 66.3, gates fed far under the target came up to 47 ps early; Q3 (fed within 15 ps under the target) 352.3 / 58.5, spreads at most 42.0, but lane 6's read gate had a clock slew of 71.9 ps at SS and 68.2 at TT; Q4 (buffers feeding a gate alone taken out as well) slews of 146 to 246 ps at the read gates, left out; Q5 (Q3 with a buffer of its own for each fed gate beside the net's driver, slew at most 60 ps at SS, run again on F10's finished tree) 294.2 to 347.9 ps
     - ``F10-clean-run.rst``
   * - F9
     - 29728d6
     - third pass of the detailed route, lost with the machine it ran on
     - +11.4 (SS, global routes after repair)
     - 
     - +9.6 func, +9.9 shift (FF, global routes)
     - 0
     - 
     - clean ``make signoff`` from a fresh clone; figures to the global routes equal F10's
     - ``F10-clean-run.rst``
   * - F10
     - 6a047c3 (flow of 29728d6)
     - sign-off: SIGNOFF PASS with ``--record`` (28 checks); own checks fail
     - +13.6 (sign-off, worst mode and corner)
     - 
     - +4.0 (sign-off, worst)
     - 0
     - 0 after 7 of 16 passes
     - 112,428 cells, 50.5%; clock-report on the views' SPEF, SS / FF: ck_lane insertion 370.8 / 257.3, ck_lane skew 92.9 / 80.2, ck_half insertion 349.6, worst spread 60.5 / 52.2 ps; scan shift 16 of 16 chains; 5 h 24 min with trials and F11 beside it
     - ``F10-clean-run.rst``
   * - F11
     - e28f6c0
     - sign-off (by hand): SIGNOFF FAIL on clock slew at TT and on ``record``. The router was killed for memory at 11:52 UTC beside F10's sign-off and the command started again from the saved global routes; the session's end stopped it in the own checks, and the clock report, scan shift and sign-off were run by hand
     - +16.2 (sign-off, worst); +6.7 (SS, global routes after repair)
     - 
     - +3.1 (sign-off, worst); +17.4 (SS func, global routes)
     - 0
     - 0 after 7 of 16 passes (1 h 58 min, router peak 36.0 GB)
     - 113,548 cells, 50.6%; clock-report on the views' SPEF, SS / FF: ck_lane insertion 351.1 / 245.7, ck_lane skew 73.5 / 66.7, ck_half insertion 354.3, worst spread 58.9 / 47.1 ps; clock slew at TT 107.3 ps on 11 register clock pins of one leaf detouring round the centre register files; scan shift 16 of 16
     - ``F11-routed-clock-slew.rst``
   * - W1
     - b321bb3 (trial, 4 threads)
     - global route, on copies of F11's stages to placement
     - +4.0 (SS, global routes after repair)
     - 
     - +21.9 (SS func, global routes)
     - 0
     - 
     - tree stage, placement estimates, SS / FF: ck_lane insertion 352.3 / 244.0, skew 59.1 / 55.6, ck_half 359.4, worst spread 42.0 ps (F11's to 0.1 ps); ten buffer copies beside macros (F11 five); global-route estimates at SS: ck_lane insertion 364.6, skew 73.0, ck_half insertion 372.1, worst spread 60.4 ps (F11 363.8, 71.5, 368.7, 57.0); no register clock pin over 45 ps of clock slew at TT (F11: 12, up to 117.5 ps); the stage gate's clock pin 59.0 ps
     - ``F11-routed-clock-slew.rst``
   * - F12
     - bcc307b (flow of e28f6c0)
     - sign-off: SIGNOFF FAIL on ``clocks`` (clock slew at TT), 27 checks pass; own checks fail on ck_lane insertion at SS only. The release run, one ``make signoff`` from a fresh clone; final DEF and netlist equal F11's
     - +16.2 (sign-off, worst)
     - 
     - +3.1 (sign-off, worst)
     - 0
     - 0 after 7 of 16 passes (2 h 17 min with W1 and CI beside it, router peak 35.1 GB, 36.0 GB resident)
     - 113,548 cells, 50.6%; clock-report as F11; 5 h 6 min
     - ``F12-clean-run.rst``
   * - F13
     - 219a59c (flow of b321bb3, RTL before the three mends)
     - sign-off: SIGNOFF FAIL only on the stale pending row of clock slew at TT (38.9 ps, met), 27 checks pass; own checks fail on ck_lane insertion at SS only. One ``make signoff`` from a fresh clone, 2 h 48 min
     - +6.7 (sign-off, worst)
     - 
     - +4.3 (sign-off, worst)
     - 0
     - 0 after 8 of 16 passes (1 h 10 min, router peak 34.5 GB; machine 47.5 GB with mutant builds beside it)
     - 113,883 cells, 50.6%; clock-report SS / FF: ck_lane insertion 351.2 / 245.7, skew 77.9 / 70.2, ck_half 358.9, worst spread 64.2 ps; scan shift 16 of 16
     - ``F13-clean-run.rst``
   * - N1
     - 27d3754 (trial, 4 threads)
     - global route; the mended RTL
     - -137.7 (placement), -169.5 (tree stage), -216.8 (global routes), all at ``grid_next``
     - 
     - 
     - 0
     - 
     - 97,655 synthesized cells; the grid's 24-bit add from the ck_half spacing register is a 21-cell ripple
     - ``N1-mended-rtl-trials.rst``
   * - N2
     - 2cd3753 (trial, 4 threads)
     - global route
     - -195.9 (placement), -207.6 (tree stage), -241.3 (global routes), at ``hunt_due``; arbiter -177.3 at the tree stage
     - 
     - 
     - 0
     - 
     - 98,133 synthesized cells; M2 50.1% on the first global route
     - ``N1-mended-rtl-trials.rst``
   * - N3
     - aa21630 (trial, 4 and 8 threads)
     - stopped in the repair round on the global routes: GRT-0116 (congestion) in the incremental route
     - -0.5 (placement), -13.8 (tree stage), -39.5 (global routes, after repair)
     - 
     - 
     - 0 on the first global route
     - 
     - 98,493 synthesized cells; M2 52.6%, M3 49.0% on the first global route (F13 47.4%, 45.0%)
     - ``N1-mended-rtl-trials.rst``
   * - N5
     - aa21630 (trial, 8 threads, scratch copy of the route script)
     - N3's first repair round with a full global route after it
     - -90.0 (not comparable: repaired without the incremental router)
     - 
     - 
     - 0 (M2 52.5%, M3 49.1%)
     - 
     - N3's placement; shows that N3's GRT-0116 came from the incremental router
     - ``N1-mended-rtl-trials.rst``
   * - N6
     - 0835d0a (trial, 8 threads)
     - end of the global-route stage
     - -56.0 (tree stage, after repair), -93.2 (global routes, after the rounds), 62 and 63 endpoints in the arbiter
     - 
     - 
     - 0 (M2 51.1%, M3 48.1%)
     - 
     - 98,830 synthesized cells; queue paths met; the arbiter's prefix OR a 22-cell ripple
     - ``N1-mended-rtl-trials.rst``
   * - N7
     - a90fa9d (trial, 8 threads)
     - stopped in the last repair round on the global routes: GRT-0228, then ODB-0372 on the held net's retry
     - -15.5 (tree stage, after repair), -133.1 (first global route), -58.3 (global routes, after three rounds), all from ``half_phase``
     - 
     - 
     - 0 on the first global route
     - 
     - 98,945 synthesized cells; the arbiter met
     - ``N1-mended-rtl-trials.rst``
   * - F14
     - 9f9e92d (clean ``make signoff --record``, fresh clone, 8 and 14 threads)
     - SIGNOFF FAIL on ``ir`` alone (VDD 3.23%, VSS 3.20% against 3%); every own check passes, ck_lane insertion 342.5 ps at SS
     - -6.0 (tree stage, after repair), -37.8 (first global route), +9.5 (global routes, after the rounds), +13.4 (sign-off)
     - 
     - +2.4 (sign-off, worst)
     - 0 on the first global route
     - 0 after 8 of 16 passes (1 h 2 min, router 35.6 GB)
     - 98,826 synthesized cells; the local copies of ``half_phase``; 2 h 56 min
     - ``F14-clean-run.rst``
   * - F15
     - c5ea25b (clean ``make signoff --record``, fresh clone, 8 and 14 threads)
     - SIGNOFF FAIL on ``electrical`` alone: 28 loads of one scan-enable net at 337.6 ps at FF (limit 320); IR met (VDD 2.87%, VSS 2.71%); every own check passes
     - -6.0 (tree stage, after repair), -53.3 (first global route), -6.1 (global routes, after the rounds), +3.3 (sign-off, after the ECO)
     - 
     - +0.9 (sign-off, worst)
     - 0 on the first global route
     - 0 after 8 of 16 passes (1 h 20 min, machine 36.8 GB)
     - M5 pairs at the centre column's row ends; stopped in the ECO by the end of a session and run on from it
     - ``F15-clean-run.rst``
   * - F16
     - a23221f (clean ``make signoff --record``, fresh clone, 8 and 14 threads), on from the wire edit at 84d5f60
     - SIGNOFF FAIL on ``clocks`` alone: clock slew 63.1 ps at TT on 4 pins of one leaf (limit 60); own clock report misses ck_lane skew (81.9 ps) and insertion (354.8 ps) at SS; load slew, IR and routing met
     - -6.0 (tree stage, after repair), -47.3 (first global route), -6.3 (global routes, after the rounds), +2.7 (sign-off)
     - 
     - +2.7 (sign-off, worst)
     - 0 on the first global route
     - 2 after 16 of 16 passes (1 h 19 min, router 36.3 GB), 0 after ``flow/route_fix.tcl``
     - scan-enable split to 120 ps at FF (223 buffers); 120,404 final cells
     - ``F16-clean-run.rst``
   * - N8
     - 49cc21b (trial, branch ``clock-ndr``, 8 threads; stages to the trees from F16)
     - global routes, with every clock net at twice the default width on M2 to M7
     - -29.5 (first global route), +8.1 (global routes, after the rounds)
     - 
     - +28.6 (SS, after the rounds)
     - 0
     - 
     - 1,467 nets carry the rule; detailed route not run
     - ``N8-clock-width-trial.rst``
   * - F17
     - 2fedd0c (clean ``make signoff --record``, fresh clone, 8 threads)
     - global routes; stopped by hand as the detailed route started
     - -6.0 (tree stage, after repair), -128.1 (first global route), -41.0 (global routes, after the rounds)
     - 
     - +20.8 (SS, after the rounds)
     - 0 on the first global route
     - 
     - every clock net at twice the default spacing from the global route on (1,250 nets given the rule); ck_lane insertion 415.0 ps on the global-route estimate at SS (F16 392.6)
     - ``F17-clock-spacing-before-global-route.rst``
   * - F18
     - 52aa447 (``make signoff --record``, fresh clone, 14 threads; stages to the global routes from F16, hashes equal)
     - detailed route, pass 2; stopped by hand as pass 3 started
     - -6.3 (global routes, F16's)
     - 
     - +21.3 (SS, global routes, F16's)
     - 0 (F16's)
     - 71,466 / 12,890 / 10,484 after passes 0 to 2 (F16: 40,020 / 5,940 / 4,098), 2 h 50 min, router 36.6 GB
     - every clock net at twice the default spacing in the detailed route only (1,276 nets given the rule)
     - ``F18-clock-spacing-in-detailed-route.rst``
   * - N9
     - 266180c (trial, branch not kept, 8 threads; stages to placement from F16)
     - first global route; stopped in the repair session after it
     - -57.9 (first global route; F16 -47.3)
     - 
     - 
     - 0
     - 
     - ck_lane root net split into groups 100 um wide (2 copies); ck_lane insertion at the tree stage on placement estimates 377.2 ps (F16 358.1)
     - ``N9-root-net-split-trial.rst``
   * - N10
     - 0b06ef2 (F16's flow in a fresh clone, ``make grt`` at 8 threads; the trials in memory on its tree database, outside the repository)
     - global routes (F16's, repeated)
     - -47.3 (first global route, as F16)
     - 
     - 
     - 0; a global route with the clock layers M6 to M7 was stopped after 31 min in its overflow iterations
     - 
     - ck_lane registers at SS on the tree stage's estimates 295.9 to 364.9 ps; BUFx24 drivers no gain; far loads moved one at a time 293.4 to 349.5 ps
     - ``N10-far-tree-loads-trial.rst``
   * - F19
     - bd123d2 (``make signoff --record`` in a clone beside the lock, 8 and 14 threads; stages to placement from a fresh clone of 0b06ef2, hashes equal); sign-off again at 28d199f (``make signoff-tool --record``, pending rows removed)
     - SIGNOFF PASS (29 checks; record, frozen, antenna, rebuilt and levels N/A); own checks all met: ck_lane insertion 326.9 ps and skew 59.9 ps at SS, worst crossing spread 59.7 ps
     - -44.6 (first global route), +0.4 (global routes, after the rounds), +14.9 (ECO, SS)
     - 
     - +5.0 (sign-off, worst, FF in both modes)
     - 0 on the first global route
     - 0 after 10 of 16 passes (1 h 12 min with pin access, 37.3 GB peak resident)
     - far late loads of ck_lane's tree taken off their stubs (4 moved); ck_lane insertion at the tree stage on placement estimates 347.9 ps (F16 358.1); 121,296 final cells
     - ``F19-clean-run.rst``
