F10: the second clean run of release 1.1
========================================

F10 is one ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``6a047c3``, with ``build/`` linked to an empty folder under ``/var/cache`` and no swap (15 cores, 47 GiB), started at 06:37:59 UTC on 2026-12-23 and ended at 12:01:33 UTC with exit status 2 (5 h 24 min). The flow is that of ``29728d6``; the later commits change documents only.

F9, F8 and what ran beside F10
------------------------------

F9 was the same command on ``29728d6``, started at 05:03:48 UTC. It was lost in the third pass of its detailed route when the machine it ran on was replaced, and its build folder went with it. Up to the global routes its figures and F10's are the same to 0.1 ps (17 delay stages taken out of the trees, 8 nets split again, 5 buffer copies beside macros; setup at SS +11.4 ps after the repair of the global routes, hold at FF +9.6 ps in func and +9.9 ps in shift mode; route passes 0 and 1 with 36,063 and 4,682 markers). F8 (``f60f08a``) stopped at the shift-mode check of its tree stage and is in the runs table.

Beside F10 ran trials Q1 to Q5 of the tree step on copies of F10's placement and tree (4 threads each, 07:00 to 09:50 UTC), and from 09:54 UTC run F11. F10's detailed route therefore shared the cores for most of its length, and its times are not those of a run alone: the route took 2 h 38 min (F7 alone: 55 min). From 11:05 UTC F11's detailed route ran beside F10's sign-off, the machine's used memory reached 47.9 GB at 11:52 UTC, and the kernel killed F11's router. F10 was not touched.

Detailed route
--------------

The route reached no marker in its 7th pass, 9 inside the cap of 16, with the router's peak at 36.0 GB:

.. code-block:: text

   pass        0     1     2    3   4   5  6
   markers 36063  4682  3505   92  11  11  0
   minutes  36.7  41.6  27.1 18.6 4.8 3.4 25.7

The ECO swapped 48 cells in its hold rounds; setup and hold at sign-off are below.

Sign-off
--------

``signoff run --record`` (the sign-off part of the make run) gives **SIGNOFF PASS**: 28 checks pass; lock (nothing to compare in a fresh clone), frozen, antenna, rebuilt, levels and record (16 figures written to ``runs/signoff.csv``) do not apply. From its figures: setup +13.6 ps and hold +4.0 ps at the worst mode and corner, power 124.2 mW on the workload at TT, cell area 15,247.7 um2, 93,985 synthesized cells, 1,087,100 um of wire. ``clocks`` passes in both modes at every corner, so F7's clock slew miss at TT is gone; ``faults`` passes 8 of 8; ``mutants`` passes. No ``--release`` run followed, because the project's own checks fail (below) and release 1.0's ck_lane skew is lost.

Own checks
----------

``make own-checks`` exits with status 2. It passes the SLVT share (8.7%), the final utilization (50.5% outside the blockages), routing layers and routed nets (``make check-final``), the shift through all 16 scan chains (``make scan-shift``), the capture through the divider gates with each enable stuck, the four-state simulation, the clock-reset sweep at the stretch of 16 and ``make reset-glitch``. The bad inputs of ``make check-final``, the scan shift (chain 9 with one stage bypassed), the capture check, the four-state simulation and the sweep fail as they should. It fails on the clock report alone:

- the clock report on the views' SPEF: ck_lane insertion at SS 370.8 ps against 350 ps, ck_lane skew 92.9 ps at SS and 80.2 ps at FF against 80 ps. ck_half insertion at SS is 349.6 ps (420), ck_quarter 320.6 ps, the other skews 51.9, 13.5 and 18.1 ps, and the worst crossing spread 60.5 ps at SS and 52.2 ps at FF (80). The latest ck_lane registers are the coarse-deskew read registers of lane 6 and the earliest the lane 5 front end, as on F10's tree (380.1 ps and 88.1 ps of skew there on placement estimates), where the read gates of all eight lanes were the latest group (354 to 380 ps) behind long nets of the sparse tree that feeds the clock gates.

Correction (written after the run, from its log): an earlier version of this record, the README and the pending list said that chain 9 of the scan shift failed on F10's netlist. It did not. ``make scan-shift`` on F10's netlist passed all 16 chains (its log: ``scan-shift: PASS, 16 chains in 389 s``; chain 9 arrived after 1,154 cycles true, as traced). The failing line that was quoted, chain 9 arriving after 1,153 cycles inverted, comes from ``make scan-shift-fault``, which bypasses one stage of chain 9 on purpose and must fail. The same netlist shifted in Icarus passes all 16 chains as well.

The fix for the clock figures
-----------------------------

Trials Q1 to Q5 (runs table) led to ``e28f6c0``: the tree step takes the single top buffer out of the late gated branches of ck_lane (with the gate as ICGx5 SLVT) and feeds each gate still late from a nearby ungated net through a buffer of its own. On F10's tree it gave ck_lane arrivals of 294.2 to 347.9 ps at SS on placement estimates (trial Q5). Run F11 of ``e28f6c0`` gave at its tree stage, on placement estimates, ck_lane insertion 352.3 ps and skew 59.1 ps at SS (244.0 ps and 55.6 ps at FF), ck_half 359.4 ps, spreads at most 42.0 ps; the latest ck_lane registers are now lane 7's read registers, whose gate found no net nearby that could feed it, and setup at SS after the repair of its global routes was +6.7 ps. F11's router was killed as told above, and F11 was started again from its saved global routes at 12:12 UTC.
