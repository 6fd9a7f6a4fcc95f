F14: the clean run of the mended RTL
====================================

F14 is one ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``9f9e92d``, with ``build/`` linked to an empty folder under ``/var/cache`` and no swap (15 cores, 47 GiB), started at 17:24:19 UTC on 2026-12-24. Its RTL carries the three mends of ``25a61fa`` to ``aa21630``, the timing changes of ``7de56be`` and ``a90fa9d``, and the local copies of ``half_phase`` of ``3f59287``; its flow is that of ``82f41fa``. It was started as the release run of release 1.1.

What ran beside it: ``signoff run --only lock,design,bench,faults`` on the same RTL (finished at 17:35 UTC), two hand runs of the global-route retry on trial N7's database at 4 threads (runs/N1-mended-rtl-trials.rst), and the CI rehearsal of ``b9f146d`` (842 s, passed), all before its detailed route began. Nothing ran beside the detailed route.

Stages to the global routes
---------------------------

98,837 synthesized cells (N7 98,945). Synthesis took 3 min, synthesis to the clock trees 24 min and the global-route stage 26 min at 8 threads (databases written at 17:27, 17:48 and 18:14 UTC). Worst setup and hold in func mode, as the flow's logs give them (SS unless the row names FF):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
   * - Tree stage, after setup repair
     - -6.0
     - -36.5
   * - Tree stage, after hold repair at FF
     - +296.1 (FF)
     - +3.6 (FF)
   * - First global route
     - -37.8
     - -34.0
   * - After the first repair round
     - +5.5
     - +3.8
   * - After the last round (SS, func)
     - +9.5
     - +24.9

The first global route had no overflow on any layer (30.4% of all resources). No repair session needed the retry after a router error. In N7 the same points read -15.5, -133.1 and -58.3 ps of setup.

Detailed route, sign-off and own checks
---------------------------------------

The detailed route took 1 h 2 min with pin access, at 14 threads, and reached no marker in its 8th pass. The router's peak was 35.6 GB by its own count, and the machine's used memory peaked at 36.3 GB (sampled every 20 s). The ECO made 260 swaps at FF in func mode and 37 in shift mode, and no clock leaf swap. The make run ended at 20:20:43 UTC with status 2, after 2 h 56 min.

.. code-block:: text

   pass        0     1     2    3   4  5  6  7
   markers 38175  5496  3601  179  50  1  1  0

``signoff run --record`` gives **SIGNOFF FAIL**. 27 checks pass, and lock, frozen, antenna, rebuilt, levels and record do not apply (lock because the clone has no lock folder beside it). The one failed check is ``ir``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1108 s
           fail drop/VDD: 3.225 % (at most 3), 22.6 mV at clkbuf_0_clk_lane (180.846, 80.19)
           fail drop/VSS: 3.2044 % (at most 3), 22.4 mV at wire14663 (180.954, 79.92)

.. list-table::
   :header-rows: 1

   * - Figure
     - F13
     - F14
   * - Setup, worst (ps)
     - +6.7
     - +13.4
   * - Hold, worst (ps)
     - +4.3
     - +2.4
   * - Power on the workload at TT (mW)
     - 124.7
     - 127.1
   * - Static IR drop, VDD and VSS
     - 2.85%, passed
     - 3.23% and 3.20%, failed
   * - Synthesized cells
     - 93,985
     - 98,826
   * - Final cells, utilization, SLVT share
     - not kept, 50.6%, 8.6%
     - 119,756, 52.4%, 8.4%
   * - ck_lane skew and insertion at SS (own clock report)
     - 77.9 ps, 351.2 ps (missed)
     - 69.3 ps, 342.5 ps (met)
   * - ck_half skew and insertion at SS
     - 
     - 57.1 ps, 355.5 ps
   * - Worst crossing spread, SS and FF
     - 64.2 ps, 52.4 ps
     - 50.5 ps, 44.8 ps

Bench 17 of 17, coverage, mutants (survivors 9, 21, 101 and 111, the same four as before) and faults 12 of 12 pass inside the same sign-off. Every own check passes: ``make check-final``, the clock report at SS and FF (ck_lane skew 59.4 ps and insertion 236.7 ps at FF), scan shift through 16 of 16 chains (17,036 scan flops), scan capture, four-state, the clock-reset sweep and ``make reset-glitch``, and each of their bad inputs fails as it must. The timing model passes at SS, TT and FF (largest difference 19.2 ps pessimistic at SS), the abstract passes its keep-out check, and ``pin_order.csv`` equals ``doc/pin_order.csv`` byte for byte.

The IR miss
-----------

The drop peaks at the ck_lane root buffer, which placement put at the end of a row stub beside the context RAMs (rows end at x = 181.6 um, 1.08 um from the lock and skew RAMs). The nearest M5 pair of the 10.8 um pitch is at x = 175.9 um, and along the last 6 um of the VDD rail the drop rises from 9.9 to 22.3 mV. In F13 the root buffer stood on the other side of the macros (x = 190.5 um, 18.8 mV) and the worst point was the lock RAM's supply pin (2.85%).

``c5ea25b`` adds an M5 pair 1 um inside each row end beside the queue and context macros. To judge it before a run, F14's final database was read, its grid ripped up and built again with and without the new pairs, and the same static analysis with sign-off's own instance powers and sources was run on each (a copy of the ``ir`` check's script pointed at the rebuilt database). Without the pairs it gave 3.23% (22.6 mV), as sign-off did. With them it gave 2.87% (20.1 mV), now at the lock RAM's supply pin. The signal wires that the new straps cross were not moved in this trial, so the figure is for the grid alone. Run F15 is the clean run with the pairs.
