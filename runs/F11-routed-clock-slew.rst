F11: the late clock gates fed from the ungated tree, routed
===========================================================

F11 is ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``e28f6c0`` (the change that feeds ck_lane's late clock gates from the ungated tree), with ``build/`` linked to an empty folder under ``/var/cache``, started at 09:53:57 UTC on 2026-12-23. It is not a clean run of one command. Its router was killed by the kernel for memory at 11:52 UTC, while F10's sign-off ran beside it (runs/F10-clean-run.rst), and the same command was started again at 12:11:58 UTC in the same checkout. Make took every stage up to the global routes from the saved databases, whose inputs had not changed, and ran the detailed route from its start. That command was stopped at 14:57 UTC by the end of a working session, while the project's own checks ran beside the sign-off run. The clock report, the scan shift and a whole ``signoff run`` were then run by hand on F11's saved final database, as told below.

Stages
------

Synthesis to global route took 70 min (tree stage 15.2 min, global route stages 34.8 min). The detailed route from the saved global routes took 1 h 58 min at 14 threads and reached no marker in its 7th pass, 9 inside the cap of 16, with the router's peak at 36.0 GB by its own count:

.. code-block:: text

   pass        0     1     2   3  4  5  6
   markers 37302  5222  3479  47  2  2  0
   minutes  31.1  41.1  27.2 15.8 2.0 0.2 0.3

The ECO swapped 22 cells (20 in the hold round of func mode at FF, 2 in shift mode at SS) and no clock leaf, and its setup step found no endpoint under 2 ps. The views were written, and the timing-model check passed at SS, TT and FF, as did the abstract check and the forwarded-edge check. The pin order that the views wrote is the same as ``doc/pin_order.csv`` byte for byte.

Clock report
------------

``scripts/clock_report.sh`` on F11's final database with the SPEF of each corner from its views (run by hand, 5 min 40 s), late arrivals from the ``ck_lane`` pin with the sign-off derates:

.. code-block:: text

   corner  clock        registers  insertion  skew   limit (insertion, skew)
   SS      ck_lane          9,263   351.1 ps  73.5   350, 80   insertion missed by 1.1 ps
   SS      ck_half          6,479   354.3     56.2   420, 80
   SS      ck_quarter         146   321.9     12.3   420, 80
   SS      aclk               107   177.0     17.1     -, 80
   FF      ck_lane          9,263   245.7     66.7   350, 80
   FF      ck_half          6,479   243.1     52.2   420, 80
   FF      ck_quarter         146   204.5     13.9   420, 80
   FF      aclk               107   112.4     16.3     -, 80

The worst crossing spreads are 58.9 ps at SS (ck_half to ck_lane) and 47.1 ps at FF, against 80 ps. Against F10 (92.9 ps of ck_lane skew at SS and 80.2 ps at FF, 370.8 ps of ck_lane insertion at SS), the change of ``e28f6c0`` brings ck_lane's skew back under 80 ps at both corners and its insertion to 1.1 ps over the target.

What sets the last 1.1 ps: the latest ck_lane registers are the coarse-deskew read registers of lane 7 (``deskew_data[77]``). Their gate found no tree net within 70 um that could feed it earlier (the step's log, and the arrivals of the nets near it on F11's tree database), and it hangs on a leaf buffer of its own at the far end of a trunk net, ``clknet_1_1_0_clk_lane``, whose buffer at (191.9, 110.9) um drives six loads over about 170 um. On the routed SPEF at SS that wire to the leaf buffer takes 48.5 ps and gives it a 164.7 ps input slew (``report_checks -format full_clock_expanded``). A further 31.2 ps at SS is the wire from the ``ck_lane`` pin at x = 156.1 um on the south edge to the lane mux, which the floorplan pins just north of the 40 um keep-out (the mux input sees 13.4 fF).

Scan shift
----------

``make scan-shift`` (run by hand) passes all 16 chains on F11's netlist in Verilator, and the same netlist shifted in Icarus passes too. Chains 9, 12 and 14 are 1,154 flops long and arrive true; the others arrive inverted.

Sign-off
--------

``signoff run`` without ``--record`` (run by hand at 6 threads in F11's checkout, 15:32 to about 16:50 UTC) gives **SIGNOFF FAIL**: 27 checks pass, lock, frozen, antenna, rebuilt and levels do not apply, and two fail:

- ``clocks``: the clock slew at TT is 107.3 ps against 60 ps on 11 of 15,981 register clock pins, in both modes. All 11 are on one leaf net, ``clknet_2_3__leaf`` of lock engine 2's work gate. Its buffer sits at (180.3, 79.9) um, west of the two centre register files (the lock RAM at y = 56.2 to 73.0 um and the skew RAM at y = 75.6 to 92.4 um, both at x = 182.6 to 188.7 um), and 11 of its 13 registers sit east of them. The buffer's output slew is 11.7 ps. The routed wire runs 38 um south on M5, round the south end of the lock RAM at y = 41.5 um on M4, and 48 um back north on M3, about 110 um in all for a net whose pins lie in a box of 22 by 20 um. The tree step gives registers that a macro separates from their buffer a buffer copy on their side, but it judged each macro alone: the driver lies within the skew RAM's span and the ``post_time`` registers within the lock RAM's, so neither RAM was found to lie between them, and the 2.6 um gap between the two RAMs keeps no track for the wire once their 1.08 um halos are taken out.
- ``record``: ``excepted_endpoints`` is 4,506, and the ``runs/signoff.csv`` of commit ``e28f6c0`` holds 4,514 (F7's). The file of later commits holds F10's 4,506.

From its figures: setup +16.2 ps and hold +3.1 ps at the worst mode and corner, power 124.6 mW on the workload at TT, cell area 15,328 um2, wire 1,090,100 um; ``slack``, ``electrical``, ``faults`` (8 of 8), ``mutants``, ``drc``, ``lvs`` and ``ir`` pass. The mutant survivors are those of F10: 14, 19, the two of the lane reset stretch (8 and 110), and control mutants 94 and 101.

The fix
-------

The clock slew at TT is a check that release 1.0 met, so F11's flow cannot give release 1.1. The tree step now takes macros that stand side by side with a gap of under 5 um as one wall when it looks for registers that a macro separates from their buffer (``b321bb3``). A wall alone did not catch the work leaf: on F11's tree database its buffer stood at x = 182.6 um, on the skew RAM's west edge, where the tree builder had put it, and legalization moved it to x = 180.3 um only later, so neither side of the wall held it. A buffer left on a macro is now taken at the macro's nearest edge. Its trial, W1, on copies of F11's stages to placement at 4 threads, is in the runs table: the work leaf and six other leaves of lock engine 2 get a copy on their registers' side (ten copies in all, F11 five), the tree-stage clock figures are F11's to 0.1 ps, and on the global routes no register clock pin has over 45 ps of clock slew at TT (F11's global routes: 12, up to 117.5 ps). On global-route estimates at SS ck_lane's insertion is 364.6 ps and its skew 73.0 ps (F11 363.8 and 71.5 ps, which came to 351.1 and 73.5 ps routed). The clock pin of the candidate path's stage gate, whose feed net runs 88 um, has 59.0 ps at TT; sign-off's slew item counted 15,981 pins on F11, the number of registers that the clock report traces, so it does not count the clock gates' pins, but 59.0 ps leaves 1 ps to the limit. It has no routed figure. The floorplan's pin-to-mux wire and lane 7's read gate are left as they are.
