F17: clock spacing rule from the global route on (stopped)
==========================================================

F17 is one ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``2fedd0c``, with ``build/`` linked to an empty folder under ``/var/cache`` and no swap (15 cores, 47 GiB), started at 05:04:58 UTC on 2026-12-25. It is F16's flow with one change: ahead of the first global route, every clock net without a rule is given twice the default spacing on M2 to M7 at the default width (``clock_double_spacing``), the spacing that the tree builder gives its own 218 root and trunk nets, and each repair session on the global routes gives it to the clock nets that it makes before routing them. It was stopped by hand at 06:03 UTC, as its detailed route started, because the global routes had lost what the rule was meant to win.

The stages to the clock trees gave F16's figures, since their inputs are the same. The global route gave the rule to 1,250 clock nets, and the later sessions to none.

.. list-table::
   :header-rows: 1

   * - Global routes, SS
     - F17
     - F16
   * - setup, first global route
     - -128.1 ps
     - -47.3 ps
   * - setup, after the first repair session
     - -45.5 ps
     - -6.5 ps
   * - setup, after the rounds
     - -41.0 ps
     - -6.3 ps
   * - hold, after the rounds
     - +20.8 ps
     - +21.3 ps
   * - wire length, first global route
     - 1,414,013 um
     - 1,362,926 um
   * - total usage, first global route
     - 32.3%, no overflow
     - 30.5%, no overflow
   * - ck_lane insertion, global-route estimate, after the first repair session
     - 415.0 ps
     - 392.6 ps
   * - ck_lane skew, same
     - 121.2 ps
     - 97.4 ps

The clock figures come from ``scripts/clock_report.sh`` with ``CLOCK_ESTIMATE=global_routing`` at SS on each run's ``5_1_1_grt.odb``; on placement estimates both read 355.0 ps and 65.3 ps, so the difference lies in the global routes of the clock nets. The worst setup path after the first repair session is the same in both runs, the word timer's ``word_time_next[23]`` from ``u_timer_phase``, its capture clock is within 1 ps of F16's and its data path 5.7 ps longer (857.2 ps against 851.5 ps), and its launch clock is 33.3 ps later: the net driven by ``clkbuf_3_3_0_clk_lane_regs`` loads 63.2 fF against 50.0 fF, and the stage through ``clkbuf_split_62`` takes 100.6 ps against 79.4 ps. The global router counts against a net with a rule the tracks that its spacing takes, which is the likely cause of the longer clock routes; the routes of single clock nets were not compared. The estimate does not see the lower coupling that the rule gives in the detailed route, and whether that would have won the difference back was not measured.

What followed: commit ``52aa447`` gives the same rule in the detailed route stage instead, after the global routes (specification, Routing), and run F18 takes F16's stages to the global routes, whose inputs are the same again.
