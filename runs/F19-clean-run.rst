F19: the run with the far late loads of ck_lane's tree taken off their stubs
============================================================================

F19 is one ``make signoff SIGNOFF_FLAGS="--record"`` of commit ``bd123d2`` in a clone of main beside the lock (``/work/f19``), with ``build/`` linked to a folder under ``/var/cache`` (15 cores, 47 GiB, no swap), started at 20:59 UTC on 2026-12-25. Synthesis, floorplan and placement were copied from the build folder of a fresh clone of ``0b06ef2`` made the same evening (trial N10), whose stage hashes the run found equal, so make began at the tree stage. It is F16's RTL and flow with two changes:

- the tree stage takes the far late loads of ck_lane's ungated tree nets off their long stubs (``speed_far_tree_loads`` in ``flow/clock_branches.tcl``, step 10 of the tree order in ``doc/specification.rst``; trial N10 found the stubs), and the global-route step's walk of a macro branch passes over the register branches that this step may hang on a branch repeater's net;
- the wire edit of ``flow/route_fix.tcl``, written for F16's route of one net, is out of the flow (``FINAL_INPUT`` is ``7_eco``).

A first attempt at ``948314f``, in the same folder from 20:18, built the same tree databases (``4_1_cts_tree.odb`` and ``4_cts.odb`` equal byte for byte) and stopped in the global-route step on ``clock_branches: clkbuf_split_8 on the west branch is no macro pin buffer``: the old walk of the west branch took the first net with two loads for the end of the chain. ``bd123d2`` mends the walk.

Tree stage
----------

The far-load step (12 to 13 min of the tree stage's 1,492 s) moved four loads, on placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - Load
     - From
     - Way kept
     - Latest register below it
   * - ``clkbuf_split_9`` (lane 7's coarse-deskew read clock)
     - ``clknet_0_clk_lane``
     - through ``clock_tree_feed_0`` at 0.15 of the way
     - 364.9 to 348.5 ps
   * - ``clkbuf_split_93`` (lane 7's front end)
     - ``clknet_3_7_0_clk_lane_regs``
     - on ``clknet_split_9``
     - 360.4 to 308.1 ps
   * - ``clkbuf_split_8`` (lane 1's coarse deskew)
     - ``clknet_0_clk_lane``
     - on ``clock_macro_west_2``, a repeater of the west macro branch
     - 352.6 to 343.0 ps
   * - ``clkbuf_split_174``
     - ``clknet_0_clk_lane``
     - through ``clock_tree_feed_1`` at 0.15 of the way
     - 335.2 to 326.3 ps

Five more candidates stayed (``split_74`` at 348.9 ps, ``split_59`` at 348.5 ps, ``split_94``, ``split_95`` and ``split_61``), because every way tried was slower, took registers before 300 ps or made others later. ``scripts/clock_report.sh`` at SS on placement estimates of ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, placement estimates
     - F19
     - F16 (repeated in N10)
   * - ck_lane insertion
     - 347.9 ps (lane 6's front-end ``pin_register[89]``)
     - 358.1 ps (lane 7's front-end ``symbols_2[29]``)
   * - ck_lane skew
     - 57.0 ps
     - 65.3 ps
   * - ck_half insertion, skew
     - 370.0 ps, 51.6 ps
     - 370.0 ps, 51.6 ps
   * - ck_quarter insertion
     - 306.8 ps
     - 328.6 ps
   * - worst crossing spread
     - 51.4 ps (ck_lane to ck_half)
     - 49.1 ps

Global routes
-------------

The first global route had no overflow and read -44.6 ps of setup at SS (F16 -47.3). The macro branches were set again with the register branch on ``clock_macro_west_2`` in place: west 285.9 ps against 292.1, centre 291.2 then 275.2 ps (one delay stage out) against 280.7, east 295.9 ps against 289.0. The rounds on the global routes:

.. list-table::
   :header-rows: 1

   * - Session
     - Before, setup / hold (ps)
     - After (ps)
     - Cells added
   * - SS, func: slew, load and setup repair
     - -44.6 / +8.6
     - -0.5 / +8.6
     - 2,489 buffers in 1,139 nets, 27 for setup
   * - FF, func: hold
     - +346.6 / -19.8
     - +346.6 / +9.7
     - 1,418 hold buffers
   * - FF, shift: hold, scan-enable split
     - +448.0 / -5.7
     - +448.4 / +9.3
     - 192 hold buffers; 229 split buffers (221 nets over 120 ps in the first pass)
   * - SS, shift: hold
     - +183.0 / -5.5
     - +183.0 / +14.9
     - 2 hold buffers, 14 buffers in 8 nets
   * - SS, func: hold and setup
     - -0.5 / +24.4
     - +0.4 / +24.4
     - 

F16 ended its rounds at -6.3 ps of setup and +21.3 ps of hold at SS.

Detailed route
--------------

The detailed route (14 threads, 4,332 s with pin access, 37.3 GB peak resident by ``/usr/bin/time``, 36.4 GB by the router's own count) converged: no marker after its tenth pass (pass 9), and ``reports/route_markers.rpt`` is empty.

.. code-block:: text

   pass        0     1     2    3   4   5   6   7   8  9
   markers 39509  5876  4260  166  51  16  14  11  11  0
   F16     40020  5940  4098  123  20  13   7   7   2  2  (2 to pass 16)

ECO and views
-------------

The ECO found no slew or capacitance violation at any corner in either mode. Its hold rounds swapped 172 cells at FF in func mode (and slowed one clock leaf, ``clkbuf_leaf_143_clk_lane_regs``, from SL to L for the lane 6 deskew macro's inputs), 41 at FF in shift mode and 5 at SS in shift mode, and none at TT. On the ECO's own extraction three endpoints stayed under its 5 ps hold margin at FF in shift mode, the worst at -1.2 ps (``u_lane_align.lane_signal_ok[1]``, from an input); sign-off's ``slack`` check, on its own extraction, passes all 45 items. Setup at SS read +14.9 ps before the ECO's setup step, which then had nothing to mend (F16 +2.7 ps). The final database has 121,296 cells, 8.3% SLVT, 52.6% utilization, every signal net routed and no router marker (``make check-final``). ``make views`` wrote the abstract, the timing models and SPEF of SS, TT and FF: the model check passes at all three corners with 0 failures, the abstract's keep-out check passes, ``pin_order.csv`` equals ``doc/pin_order.csv`` byte for byte, and the forwarded edges pass with the 25% waveform (``fec_ck_half`` rises 329.4 ps after ``ck_lane`` at SS and is high for 495.9 ps).

Own checks
----------

The clock report on the final database with each corner's SPEF from the views meets every target, with the latest ck_lane register at SS 23.1 ps inside its insertion target (F16 missed it by 4.8 ps):

.. list-table::
   :header-rows: 1

   * - ``make clock-report``
     - SS
     - FF
     - F16, SS
   * - ck_lane arrivals, skew
     - 266.9 to 326.9 ps, 59.9 ps
     - 168.6 to 222.0 ps, 53.4 ps
     - 272.9 to 354.8 ps, 81.9 ps
   * - ck_half arrivals, skew
     - 297.7 to 353.7 ps, 56.0 ps
     - 193.2 to 243.2 ps, 50.1 ps
     - 299.4 to 358.8 ps, 59.3 ps
   * - ck_quarter arrivals, skew
     - 286.7 to 303.1 ps, 16.4 ps
     - 179.1 to 197.5 ps, 18.4 ps
     - 307.4 to 324.1 ps, 16.7 ps
   * - aclk skew
     - 4.9 ps
     - 
     - 4.9 ps
   * - worst crossing spread
     - 59.7 ps (ck_lane to ck_half)
     - 45.6 ps
     - 73.6 ps

The latest ck_lane register at SS is lane 2's coarse-deskew ``deskew_data[76]`` (behind its read gate); lane 1's ``deskew_data[144]``, F16's latest, now hangs below the west macro branch's repeater. On the routed wires the clock came 21.0 ps earlier than the tree stage's placement estimate (347.9 ps), where F16's came 3.3 ps earlier and F15's 18.8 ps. Scan shift through all 16 chains (17,036 scan flops, 1,538 cycles) and scan capture pass, and so do the four-state simulation, the clock-reset sweep and the short resets; each bad input (a broken chain, the gates' test enable on ``scan_mode``, no reset pulse, no stretch, a router report with one short) fails as it must.

Sign-off
--------

The first sign-off, inside ``make signoff`` at ``bd123d2``, failed ``clocks`` on one item alone: ``pending/slew/*/TT: nothing fails under the pending row rx_lane_allocator:clocks:slew/*/TT: remove the row``. The clock slew at TT now passes, so F16's row was stale. The own checks of that ``make signoff`` had all passed. ``28d199f`` empties ``signoff/pending`` (the own rows of ck_lane insertion and skew go too, since F19 meets both), that sign-off was stopped during its ``faults`` check, and ``make signoff-tool SIGNOFF_FLAGS="--record"`` ran at ``28d199f`` in the same checkout and build folder (00:11 to 00:54 UTC on 2026-12-26), with no stage rebuilt:

.. code-block:: text

   SIGNOFF PASS rx_lane_allocator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Item
     - F19
     - F16
   * - setup, worst (SS, func)
     - +14.9 ps
     - +2.7 ps
   * - hold, worst
     - +5.0 ps (FF, func and shift)
     - +2.7 ps
   * - clock slew at TT
     - 38.2 ps (``u_port_align.u_output_stage.fec_data[95]``), 0 of 17,073 pins over 60 ps
     - 63.1 ps on 4 pins (failed)
   * - IR drop, VDD and VSS
     - 2.87%, 2.71%
     - 2.87%, 2.71%
   * - power (TT, workload)
     - 127.7 mW
     - 127.2 mW
   * - mutants, all and control
     - 93.3% and 90% (28 of 30, 18 of 20)
     - the same
   * - faults
     - 12 of 12
     - 12 of 12
   * - router and DRC markers
     - 0 and 0 (75,183 stock markers in rules that stock blocks break too)
     - 0 after the wire edit

``record`` wrote ``runs/signoff.csv`` and compared nothing.

Outcome
-------

F19 is the first layout of the mended RTL that gives SIGNOFF PASS and meets every own target. The far-load step took ck_lane's latest register at SS from 354.8 ps (F16, routed) to 326.9 ps and its skew from 81.9 to 59.9 ps; on the tree stage's estimates it read 347.9 ps, so most of the margin came from the routed wires, as in F15. The leaf that missed the clock slew at TT in F16 is routed differently here, and the worst clock slew at TT is 38.2 ps; no step of the flow bounds a leaf's routed slew before the detailed route. No ``--release`` run was made.
