N1 to N3: the mended RTL to the global routes
=============================================

Trials N1, N2 and N3 took the RTL with the three mends (the marker grid, the posted times with the wider fold, and the forced sweep) through synthesis, placement, the tree stage and the global routes, at 4 threads (N3's tree stage and global routes at 8), each in a build folder of its own under ``/var/cache``, beside run F13. They judge the mends' timing and routing before any detailed route. None reached a detailed route.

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

What is open
------------

- The incremental global route after the repair round in N3 (GRT-0116). The mends add wiring near the context store (eight lane grids fed by the 160-bit spacing bus and the word times) and the spacing copies in the front ends. The next step is to find the overflow on N3's ``5_1_0_grt`` database and its repaired placement, and to relieve it in the floorplan or the logic, before a clean run.
- The candidate path (arbiter, queue write and dispatch) and the word timer's 24-bit incrementer sit within 50 ps of the period at the tree stage. F13 met them after repair, N3 did not reach that point.
