F12: the clean run of F11's flow
================================

F12 is one ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``bcc307b``, with ``build/`` linked to an empty folder under ``/var/cache`` and no swap (15 cores, 47 GiB), started at 15:29:59 UTC on 2026-12-23 as the release run of release 1.1. Its flow is that of ``e28f6c0`` (run F11); the commits in between change documents, ``signoff/pending`` and ``runs/signoff.csv`` only. Nothing was started in its checkout by hand.

What ran beside it: the rest of F11's sign-off run (15:32 to about 16:50 UTC, 6 threads), two CI rehearsals (15:50 to 16:19 and 19:36 to 19:55 UTC), and trial W1 from 18:06 UTC (tree stage to global route at 4 threads on copies of F11's stages). Its stage times are therefore longer than a run alone.

Stages and route
----------------

Synthesis to the global routes took 1 h 36 min (tree stage 21.4 min, global-route stages 41.4 min). The detailed route took 2 h 17 min with pin access, at 14 threads, and reached no marker in its 7th pass, with the same marker counts as F11 in every pass:

.. code-block:: text

   pass        0     1     2   3  4  5  6
   markers 37302  5222  3479  47  2  2  0
   minutes  40.3  41.1  30.0 16.0 1.9 0.2 0.3

The router's peak was 35.1 GB by its own count and 36.0 GB resident (``/usr/bin/time``); the machine's used memory peaked at 39.3 GB (sampled every 20 s). The ECO swapped 22 cells and no clock leaf, as in F11. F12's final DEF and netlist are the same as F11's byte for byte (sha256), so every figure of F11's routed database (runs/F11-routed-clock-slew.rst) is F12's too.

Views
-----

``make views`` passed: the timing-model check at SS, TT and FF with 0 failures, the abstract check and the forwarded-edge check. The forwarded edges are F11's (``forwarded_edges.txt`` is the same file), and the pin order that the views wrote equals ``doc/pin_order.csv`` byte for byte, so the pin order did not change.

Sign-off
--------

``signoff run --record`` (the sign-off part of the make run) gives **SIGNOFF FAIL**: 27 checks pass, lock (nothing to compare in a fresh clone), frozen, antenna, rebuilt, levels and record (16 figures written to ``runs/signoff.csv``) do not apply, and ``clocks`` fails on one thing in both modes: the clock slew at TT is 107.3 ps against 60 ps on 11 of 15,981 register clock pins, all on the work leaf of lock engine 2, as in F11. From its figures: setup +16.2 ps and hold +3.1 ps at the worst mode and corner, power 124.6 mW on the workload at TT, cell area 15,327.8 um2, 93,985 synthesized cells, 1,090,140 um of wire. ``faults`` passes 8 of 8, ``mutants`` passes (86.7% of the all draw and 85.0% of the control draw caught by the design's own bench; survivors 8, 15 and 19, control survivors 94, 101 and 110, the six of F10), and ``drc``, ``lvs``, ``ir``, ``slack``, ``electrical`` and ``gatesim`` pass. ``runs/signoff.csv`` on main is this run's record.

Own checks
----------

``make own-checks``: ``make check-final`` passes (113,548 cells, SLVT share 8.6%, utilization 50.6%, no signal on M8 or M9, no router marker), and its bad report fails. The clock report fails on ck_lane insertion at SS alone: 351.1 ps against 350 ps, with ck_lane skew 73.5 ps at SS and 66.7 ps at FF, ck_half insertion 354.3 ps, every spread within 80 ps (F11's figures). The scan shift passes all 16 chains and the chain with one stage bypassed fails. The scan capture passes: with ck_half's enable stuck at 0 and at 1, 5,609 and 5,563 of the 63,776 unloaded bits differ, and with ck_quarter's 141 and 135. The four-state simulation passes and its bad input fails. The clock-reset sweep passes at the stretch of 16 (648 cases, at least 7 ck_half and 3 ck_quarter edges in reset before the ck_lane release) and fails without the stretch. ``make reset-glitch`` passes. ``make own-checks`` exits with status 1 for the clock report, and the make run with status 2 at 20:35:52 UTC, after 5 h 6 min.

Release
-------

Clock slew at TT, which release 1.0 met, fails in sign-off, so by the release rule release 1.1 does not go on from F12: no ``--release`` run was made and there is no ``v1.1`` tag. The fix is ``b321bb3`` (trial W1); the next release run is a clean run of a commit that carries it.
