N1 to N7: the mended RTL to the global routes
=============================================

Trials N1, N2 and N3 (N5 to N7 below, at 8 threads, in the session after) took the RTL with the three mends (the marker grid, the posted times with the wider fold, and the forced sweep) through synthesis, placement, the tree stage and the global routes, at 4 threads (N3's tree stage and global routes at 8), each in a build folder of its own under ``/var/cache``, beside run F13. They judge the mends' timing and routing before any detailed route. None reached a detailed route.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Synthesized cells
     - Flops (DFFHQN)
     - Area (um2)
   * - F13
     - ``219a59c`` (before the mends)
     - 93,996
     - 15,971
     - 24,327.6
   * - N1
     - ``27d3754``
     - 97,655
     - 16,645
     - 24,894.4
   * - N2
     - ``2cd3753``
     - 98,133
     -
     - 24,978.6
   * - N3
     - ``aa21630``
     - 98,493
     -
     - 25,028.0

The mends add about 4,500 cells (4.8%) and 700 flops, most of them in the lane grids of the context store. Sign-off's size ceiling is 104,000 cells.

Timing
------

The worst setup slack at SS after each stage's repair, as the flow's repair reports it:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Tree stage
     - Global routes
     - Worst endpoint
   * - F13
     - +12.8
     - +1.0
     - met
     - 
   * - N1
     - -137.7
     - -169.5
     - -216.8
     - ``grid_next[23]`` of the context store
   * - N2
     - -195.9
     - -207.6
     - -241.3
     - ``hunt_due`` of the front ends
   * - N3
     - -0.5
     - -13.8
     - -39.5 (stopped, see below)
     - ``dispatch_2[26]`` of the candidate path

N1: the grid time plus the spacing was one 24-bit add from the ck_half spacing register in the port manager, which synthesis mapped to a chain of 21 MAJ cells (1,033.6 ps of arrival against 884.5 ps required on placement estimates, slack -149.1 ps). ``2cd3753`` adds it in two registered halves.

N2: the grid paths met, and the hunt timer's compare of its count with the spacing became the worst path, -223.1 ps at the tree stage: a 22-bit compare mapped as a chain of 17 MAJ cells, launched from the ck_half spacing register about 150 um away. F13's synthesis of the same RTL line gave a shorter structure and met by 142.5 ps, so the margin depended on how ABC happened to map it. The candidate path's round-robin arbiter (``pending_valid`` to ``grant`` and ``above_last``) came out as a 30-level chain too, at -177.3 ps, where F13's met by 92.9 ps. ``aa21630`` copies the spacing into a register beside the hunt compare and splits the compare at bit 10.

N3: at the tree stage, on placement estimates, 33 endpoints are under zero, the worst -48.2 ps from ``grant`` to the queue macro's write data, then ``word_time_next`` (-15.9 ps), the arbiter (-15.8 ps) and the drop counter (-15.5 ps). The arbiter met its period again in this synthesis; its structure was not changed, so it can move again with the next netlist.

Routing
-------

The first global route had no overflow in any of the three trials, but M2 to M4 are fuller than in F13:

.. list-table::
   :header-rows: 1

   * - Run
     - M2
     - M3
     - M4
     - All layers
   * - F13
     - 47.4%
     - 45.0%
     - 43.4%
     - 29.4%
   * - N2
     - 50.1%
     - 47.4%
     - 44.3%
     - 30.1%
   * - N3
     - 52.6%
     - 49.0%
     - 45.0%
     - 31.1%

In N3 the repair round on the global routes left 64 endpoints under zero (worst -39.5 ps, the candidate path's dispatch registers), and the incremental global route after it stopped with GRT-0116 (congestion), so the flow stopped at ``5_1_1_grt``. N2's repair round routed. No congestion report was written by the failing step. The repair round was run once more on N3's ``5_1_0_grt`` database from a scratch copy of ``flow/route.tcl`` with ``-allow_congestion`` on the incremental route: it repaired to the same -48.8 ps start, ended with GRT-0115 (congestion) and again wrote no report, and the script then stopped on EST-0005 before writing a database. Where the overflow lies is still unknown.

N5: where the congestion was
----------------------------

N5 ran N3's first repair round once more on N3's ``5_1_0_grt`` database, from a scratch copy of ``flow/route.tcl`` in which the repaired placement is routed again in full (``global_route -congestion_iterations 50``) instead of incrementally. It ended with no overflow on any layer (M2 52.5%, M3 49.1%, M4 45.5%, 2 min 47 s of routing). So the placement after repair fits the derated tracks, and the GRT-0116 of N3 comes from the incremental router, not from a lack of tracks. N5's setup figure (-90.0 ps) is not comparable, since its repair ran without the incremental router and read the moved nets as unrouted. ``0835d0a`` keeps the incremental route after each repair round and routes every net again in full when it fails; the full route still stops the flow on overflow.

N6: the queue's time fields
---------------------------

N3's worst paths after its repair round ran from the queue macro's read data through the rebuild of the candidate time (a 24-bit add of the index, mapped as a 16-cell ripple, -48.8 ps before repair on the global routes) and from the grant register through the 32-way select and the compare of the base with the word time's low byte into the macro's write data (-48.2 ps at the tree stage). ``7de56be`` takes both chains out: a flag for each pending slot notes whether the low byte wraps while the candidate waits, and the entry holds the low byte plus the index with its carry and the upper time bits as they stand and plus one, so that the read only selects. An assertion checks the flag against the compare at every queue write; it fails when the flag is never set. On the RTL of ``f4e6946`` ``signoff run --only lock,design,bench,coverage,mutants,faults`` passed (bench 17 of 17, faults 12 of 12, mutant survivors 8, 19, 100 and 110 as before).

N6 is ``0835d0a`` (the same RTL) from synthesis to the end of the global-route stage at 8 threads: 98,830 synthesized cells (N3 98,493). No queue path is under zero after the tree stage any more. Of 63 endpoints under zero there, 62 are the candidate path's round-robin arbiter (``grant`` to ``grant`` and ``above_last``, -61.2 ps), and one the word timer's ``word_time_high_more`` (-2.4 ps). The arbiter's prefix OR came out as a ripple of 22 OA21 cells from ``grant[3]``. The first global route had no overflow (M2 51.1%, M3 48.1%, M4 44.4%), every incremental route after the repair rounds passed without the fallback, and the stage ended at -93.2 ps with 65 endpoints under zero: 63 in the arbiter, and two word-timer incrementers within 1.4 ps.

N7: the arbiter as a tree of cells
----------------------------------

``a90fa9d`` writes the arbiter's two 32-bit prefix ORs as five levels of instantiated two-input OR cells (``rtl/prefix_or.sv``), so that the mapper cannot make a ripple of them, and takes the any-request tests from the trees' top bits. The twelve bench runs and ``time_wrap`` pass, and ``signoff run --only lock,design,bench,coverage,faults`` passed on it (faults 12 of 12; the CI rehearsal of the same commit passed ``make ci`` in 932 s, with mutants 8, 20, 101 and 111 surviving, the same four as before, renumbered).

N7 is ``a90fa9d`` from synthesis to the global-route stage at 8 threads: 98,945 synthesized cells. After the tree stage's repair the flow reads -15.5 ps, and no arbiter path is under zero any more. On the first global route it read -133.1 ps and after the first repair round -58.3 ps. On the database after the third repair round (SS, shift mode), read on the global routes in func mode, all 12 endpoints under zero start at one register, ``u_clock_reset.half_phase``: the word timer's ``word_time_next`` (-58.3 ps), ``word_block_after`` and ``word_time``, and the candidate path's per-lane drop counts (``lane_drops``, -48.2 ps). In N6 these paths were within 1.4 ps; the phase flop sits in ``clock_reset`` and drives the enables of every ck_lane unit in ``lane_align`` through one buffer tree, so its margin depends on where placement puts it. The first global route had no overflow.

The last repair round (SS, func mode) stopped with GRT-0228 after GRT-0304 in its incremental route; make ran it again with the net of the warning held out of setup repair (``route_held.txt``), as the flow does since F6, and the second attempt stopped with ODB-0372: a repair move tried to disconnect a pin of that net, which the hold marks as dont_touch. So N7 ended without ``5_1_grt``. The fallback to a full global route of ``0835d0a`` did not come into play, because neither error came from the route after the repair.

Local copies of half_phase and the full-route retry
---------------------------------------------------

``3f59287`` gives the lane side ten local copies of ``half_phase``, one for the word timer, one for the candidate path and one for each lane's front end and coarse deskew, each an instantiated flop registered from the low bit of the next phase (``rtl/phase_copy.sv``). Before it, the register drove 526 loads: 117 in the word timer, 120 in the candidate path and 36 per lane (read from N7's synthesized netlist by a trace through the combinational cells to the first registers and macros). A ``(* keep *)`` attribute on behavioural copies did not stop Yosys from merging registers with the same input in a small test, so the copies are cells. An assertion checks every copy against ``half_phase`` from the second ck_lane edge on; with one copy fed the inverted bit it failed in the ``registers`` run. ``signoff run --only lock,design,bench,faults`` passed on the RTL of ``b9f146d`` (bench 17 of 17, faults 12 of 12).

``82f41fa`` replaces the held-net retry: a repair session that stops on an error of the global router runs once more with ``ROUTE_FULL=1``, repairing on placement estimates without the incremental router and routing every net again at the end. The retry was run by hand on N7's ``5_1_4_grt_shift_ss`` database (SS, func mode, 4 threads, 6 min 27 s): it completed and wrote its database, but it read -85.3 ps of setup and -35.3 ps of hold at SS on the new global routes, against -58.3 ps and +27.8 ps before the round. Repairs timed on placement estimates do not hold on the routes, so the retry is a way past the router's error and not a repair; a run that takes it needs the later rounds or the ECO to win the hold back.

A second form of the retry was run by hand on the same database from a scratch copy of the script: the session keeps the incremental router for its hold and slew repairs and leaves setup repair out, since GRT-0228 follows a setup move that was put back. It kept -58.3 ps and +27.8 ps (1 min 43 s). It is committed as ``9de0793`` on the branch ``retry-no-setup``, outside main until the release run's flow has been signed off.

What is open
------------

- The ``half_phase`` fanout is split by ``3f59287``. Run F14 of ``9f9e92d`` (runs/F14-clean-run.rst) reads -6.0 ps after the tree stage's repair and +9.5 ps with hold met at the end of its global-route rounds, and +13.4 ps at sign-off, which it fails on static IR drop alone.
- The retry of ``82f41fa`` gets past the router's error but leaves hold at -35.3 ps on N7's database; main now has the form that leaves setup out (``9de0793``), which no run has needed yet.
