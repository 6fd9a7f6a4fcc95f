F13: the clean run of the tree fix for clock slew
=================================================

F13 is one ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``219a59c``, with ``build/`` linked to an empty folder under ``/var/cache`` and no swap (15 cores, 47 GiB), started at 05:13:09 UTC on 2026-12-24. Its flow is that of ``b321bb3``, the tree step that takes macros less than 5 um apart as one wall when it looks for registers that a macro separates from their leaf buffer. Its RTL is that of F11 and F12, before the three mends of ``25a61fa`` to ``aa21630``, so F13 is not a release candidate. It shows the tree fix on routed wires.

What ran beside it: the function checks of the mended RTL (``signoff`` on lock, design, bench, coverage, mutants and faults at 4 threads, 06:05 to 07:00 UTC), the three simulations of the own function checks, and trials N1 and N2 from synthesis to the global routes at 4 threads each from 07:00 UTC. At 06:44 UTC, in the router's third pass and with the mutant builds beside it, the machine's used memory reached 47.5 GB of 47.2 GiB, the closest that any run has come to running out. Nothing was killed.

Stages and route
----------------

Synthesis to the global routes took 46 min. The detailed route took 1 h 10 min with pin access, at 14 threads, and reached no marker in its 8th pass:

.. code-block:: text

   pass        0     1     2    3   4  5  6  7
   markers 38433  5464  3937  124  12  3  3  0

The router's peak was 34.5 GB by its own count. The ECO made 77 swaps at FF in func mode and 8 in shift mode, and no clock leaf swap. The make run ended at 08:01:32 UTC with status 2, after 2 h 48 min.

Sign-off
--------

``signoff run --record`` gives **SIGNOFF FAIL**, and the only failed item is the pending row of clock slew at TT, under which nothing fails any more. The clock slew at TT is 38.9 ps against 60 ps (F12: 107.3 ps on lock engine 2's work leaf). 27 checks pass, and lock, frozen, antenna, rebuilt, levels and record do not apply. From its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - F12
     - F13
   * - Setup, worst mode and corner (ps)
     - +16.2
     - +6.7 (func, SS)
   * - Hold, worst (ps)
     - +3.1
     - +4.3 (shift, FF)
   * - Clock slew at TT (ps)
     - 107.3
     - 38.9
   * - Power on the workload at TT (mW)
     - 124.6
     - 124.7
   * - Static IR drop
     - 2.85%
     - 2.85%
   * - Cell area (um2)
     - 15,327.8
     - 15,353.0
   * - Wire (um)
     - 1,090,140
     - 1,090,529
   * - Mutants caught, all and control draw
     - 86.7%, 85.0%
     - 90.0%, 85.0%

The record went to the clone's ``runs/signoff.csv`` and is not committed, since the RTL has changed since.

Own checks
----------

``make check-final`` passes (113,883 cells, SLVT share 8.6%, utilization 50.6%, no router marker) and its bad report fails. The clock report fails on ck_lane insertion at SS alone: 351.2 ps against 350 ps (F12 351.1 ps), with the same latest sink (lane 7's coarse-deskew read registers, 31.3 ps from the pin to the lane mux). ck_lane skew is 77.9 ps at SS and 70.2 ps at FF against 80 ps (F12 73.5 and 66.7 ps), ck_half insertion 358.9 ps, ck_quarter 322.0 ps, and the worst crossing spread 64.2 ps at SS. The scan shift passes all 16 chains (15,944 scan flops, 1,410 cycles) and the chain with one stage bypassed fails. The scan capture passes (5,609 and 5,563 unloaded bits differ with ck_half's enable stuck at 0 and 1, 145 and 131 with ck_quarter's) and its bad input fails. The four-state simulation, the clock-reset sweep and ``make reset-glitch`` pass, and the bad inputs of the first two fail. The views pass the timing-model check at SS, TT and FF, the abstract check and the forwarded-edge check, and the pin order equals ``doc/pin_order.csv``.

What it settles
---------------

``b321bb3`` mends the clock slew at TT on routed wires, and nothing else that F12 met is lost: setup and hold are met, ck_lane skew stays within 80 ps at both corners with 2.1 ps to spare at SS, and ck_lane insertion at SS misses by 1.2 ps as before. The pending row of clock slew goes. F13's RTL has the three faults mended after it, so the next release run is a clean run of a commit that carries both.
