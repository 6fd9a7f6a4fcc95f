F18: clock spacing rule in the detailed route (stopped)
=======================================================

F18 is one ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``52aa447``, started at 06:04:09 UTC on 2026-12-25 on this machine (15 cores, 47 GiB, no swap), with ``build/`` linked to a folder under ``/var/cache`` into which F16's stages up to the global routes (``1_synth`` to ``5_1_grt``, their input hashes, Liberty copies and logs) had been copied. Those stages' inputs are the same in both commits, so ``make`` found every hash unchanged and started at the detailed route. The one change from F16 is in ``flow/detail.tcl``: before routing, every clock net without a rule gets twice the default spacing at the default width on M1 to M9 (``clock_double_spacing``), the spacing of the tree builder's own rule on its 218 root and trunk nets. That was 1,276 nets, the leaves among them. It follows F17 (runs/F17-clock-spacing-before-global-route.rst), in which the same rule given before the global route made the clock routes longer.

Detailed route
--------------

The router ran at 14 threads. It was stopped by hand at 08:54 UTC as its fourth pass (pass 3) started, 2 h 50 min after the stage started (06:04 UTC), because at that rate the route, and the ECO, views and sign-off after it, could not end inside the session.

.. list-table::
   :header-rows: 1

   * - Pass
     - F18 markers
     - F18 time
     - F16 markers
     - F16 time
   * - 0
     - 71,466
     - 43.3 min
     - 40,020
     - 17.2 min
   * - 1
     - 12,890
     - 66.4 min
     - 5,940
     - 23.3 min
   * - 2
     - 10,484
     - 55.1 min
     - 4,098
     - 16.0 min

The peak resident set of the router was 36.6 GB (F16 36.3 GB); the machine's used memory peaked at 37.4 GB. F16 reached 123 markers in pass 3 and its whole route took 79 min. The markers of F18's passes were not read (the router writes its report every fifth pass), so where the rule costs the router most is not known; the rule takes three tracks for each clock wire on M2 and M3, where the register clock pins are reached.

Outcome
-------

No layout, no sign-off and no clock figures. The rule is taken out of the flow again in the commit that adds this record, and ``flow/detail.tcl`` is as in F16. Whether the rule lowers the leaves' clock slew as expected is not known from any run.
