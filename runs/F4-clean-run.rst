F4: the clean run
=================

F4 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``3c9ee0d``, with ``build/`` linked to an empty folder and no swap on the machine, started at 02:33:09 UTC with the resident memory of the largest process and the machine's used memory sampled once a minute beside it. ``3c9ee0d`` is F3's flow with two changes: the global router leaves 60, 45 and 30% of M2, M3 and M4 to the detailed router and 15% of M5 to M7, in place of 25% on every layer (run L1), and the detailed router runs at 14 threads in place of 12. Trials L1 and a CI rehearsal ran beside its first 82 minutes, nothing beside its detailed route.

It ran to its end at 09:03:58 UTC, in 6 h 31 min (23,449 s), and ``make signoff`` exited with status 2. The ``signoff run`` inside it gives **SIGNOFF FAIL**: 26 checks pass; slack, clocks and electrical fail. What fails:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row rx_lane_allocator:electrical:slew/*: remove the row
   FAIL  slack        43 of 46 items passed
           fail hold/func/FF: -0.000883 ns (at least 0), u_lane_align.u_word_timer.word_time_high_less[14]$_SDFFE_PP1P_/QN
                to u_lane_align.u_candidate_path.u_queue.u_macro/wdata_in[27]; 1 of 33917 endpoints miss, by 0.000883 ns in all
           fail pending/hold/shift/TT: nothing fails under the pending row rx_lane_allocator:slack:hold/shift/TT: remove the row
           fail hold/shift/FF: -0.000883 ns (at least 0), the same path; 1 of 33937 endpoints miss
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row rx_lane_allocator:clocks:slew/*: remove the row

So slew at every corner, clock-pin slew at TT and hold in shift mode at TT, open since F2, now pass, and their pending rows are stale. One hold path misses by 0.9 ps at FF in both modes, into a register-file macro's data pin. The project's own checks pass except the clock insertion targets at SS (ck_lane 423.6 ps against 350, ck_half 432.6 against 420); ck_lane skew (70.7 ps at SS) and every crossing spread (50.2 ps at SS, worst) are met for the first time. Commit ``3c9ee0d``'s pending list was left as it was for this run; the rows were brought in line with it afterwards, and no whole ``signoff run`` has run on the new list.

Stage times
-----------

Wall time and peak resident memory of each stage (``scripts/stage_times.py`` on the run's log):

.. code-block:: text

   stage                         minutes  peak GB
   synth                             4.8      0.6
   2_floorplan                       0.2      0.3
   3_1_global_place                  4.3      1.3
   3_place                           1.9      1.1
   4_1_cts_tree                     19.7      1.6
   4_1_cts_shift                     2.6      1.6
   4_1_cts_shift_ff                  1.3      1.4
   4_2_cts_setup                     2.6      1.5
   4_3_cts_hold                      2.8      1.6
   4_cts                             1.5      1.7
   5_1_0_grt                        17.2      3.5
   5_1_1_grt                        11.7      2.3
   5_1_2_grt_hold                    3.0      2.3
   5_1_3_grt_shift                   2.7      2.3
   5_1_4_grt_shift_ss                2.5      2.3
   5_1_grt                           3.4      2.3
   5_2_1_route                     205.7     36.5
   5_2_route                         0.8      0.4
   6_final                           0.5      1.1
   ECO (extraction, six rounds,     22.6      2.6
     check; from the time lines)
   final, GDS                        1.1      1.0
   views, signoff run and own      about 64 (signoff run 3,697 s at -j 8)
     checks, side by side

The stages before the global route gave a database byte for byte equal to F3's (``4_cts.odb``, same MD5 sum), and the global routes equal trial A of L1 (``5_1_grt.odb``).

Detailed route
--------------

The route began at 03:55 UTC, 1 h 22 min after the start, and ended at 07:21 with no marker after 16 passes, inside the cap of 16 (3 h 18 min of passes after 6 min of pin access, 3 h 26 min for the stage). Markers at the end of each pass and its time, from the router's lines, and F3's first three passes at 12 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - F4 markers
     - F4 time
     - F3 markers
     - F3 time
   * - 0
     - 41,743
     - 37:57 (8:25:04 CPU)
     - 54,819
     - 46:49 (8:54:24 CPU)
   * - 1
     - 8,003
     - 50:07 (11:07:26 CPU)
     - 11,475
     - 61:52 (11:37:40 CPU)
   * - 2
     - 6,278
     - 38:26
     - stopped at half way after 24:15
     - 
   * - 3
     - 1,293
     - 24:21
     - 
     - 
   * - 4 to 9
     - 720, 489, 386, 352, 252, 182
     - 3:52 to 5:06 each
     - 
     - 
   * - 10 to 15
     - 84, 78, 28, 28, 1, 0
     - 0:19 to 5:38 each
     - 
     - 

The reserve by layer took a quarter of the markers off each of the first two passes, but only 5% of their CPU time: the wall time fell by 19% in each, mostly from the two extra threads. The first three passes still took 2 h 6 min, the fourth 24 min and the other twelve 47 min together. In pass 5 the markers lay in two places, each 20 um wide at the inner pin edges of a deskew macro bank (x = 80 to 100 um, beside lane 2's macro, and x = 240 to 260 um, beside lane 4's, both at y = 40 to 80 um), where the macros' M4 pins and their hold buffers meet the lane logic. The later passes cleared them.

Memory
------

The router's own count peaked at 35,618.6 MB in its third pass. The largest process's resident memory, sampled once a minute, peaked at 36,374,572 kB (36.4 GB) at 06:06 UTC, in the same pass, and the machine's used memory at 36,301 MiB. F3 had reached 36.3 GB in its first two passes at 12 threads, and F2 48.1 GB.

After the route
---------------

- No router marker (``route_markers.rpt``), no antenna (the kit has none), every signal net routed, nothing on M8 or M9, 117,542 standard cells, SLVT 8.6% of cells, 50.7% utilization outside the keep-out (``make check-final``).
- ECO: FF func 0 endpoints under its 5 ps margin, FF shift 9 (8 mended, 7 swaps), SS shift 21 (21 mended, 19 swaps), TT none, SS func none, on its own extraction.
- Timing model against the block: passes at SS, TT and FF; largest difference 21.57 ps pessimistic (``fec_data[307]``, output hold at SS), at most 0.67 ps optimistic (``axi_rdata[28]``).
- ``make clock-report`` at SS: ck_lane 9,242 registers at 352.9 to 423.6 ps (skew 70.7), ck_half 373.5 to 432.6 ps (59.2), ck_quarter 366.5 to 378.2 ps, aclk skew 15.7 ps, worst crossing spread 50.2 ps; at FF ck_lane 291.5 ps (65.8), ck_half 286.7 ps (49.1), spread 39.8 ps.
- ``make scan-shift``: 16 chains, 15,940 scan flops, 1,409 cycles, passes; the broken chain fails. Four-state simulation passes and fails without the reset pulse; ``make reset-glitch`` passes.
- Sign-off figures (``runs/signoff.csv``): setup +13.5 ps (worst, SS), hold -0.9 ps (FF), power 125.4 mW at TT, wire 1,105,890 um; DRC: no marker in a judged rule (73,193 markers in 19 rules that stock blocks break too); LVS, IR, power, routing pass.

What the run does not show
--------------------------

- The 0.9 ps hold miss was not repaired: an ECO round on sign-off's parasitics and a second whole ``signoff run`` did not fit in the session after the run.
- The pending list of ``3c9ee0d`` was stale for three rows; the new list is not yet judged by a whole run.

