N10: where ck_lane's late registers lose their time, and what moves them (trial)
================================================================================

F16 missed ck_lane insertion (354.8 ps against 350) and skew (81.9 ps against 80) at SS on its routed wires, and on placement estimates after its tree stage the latest ck_lane register already read 358.1 ps (runs/N9-root-net-split-trial.rst). N10 looks for the stages that make the late registers late, on the tree database of a run that repeats F16, and tries four remedies on that database in memory.

Set-up
------

``make grt`` ran in a fresh clone of ``0b06ef2`` (F16's flow with the wire edit; every stage to the global routes is F16's, since the runs repeat exactly at a fixed thread count), from 18:11 to about 18:50 UTC on 2026-12-25. The scripts of this trial were analysis sessions outside the repository, each reading ``4_1_cts_tree.odb`` (or ``4_cts.odb`` for the global routes) with the SS libraries and the functional constraints, propagated clocks, and the flow's estimates (``set_wire_rc -clock -layer M5``, placement parasitics) unless said otherwise. Arrivals are the late clock arrivals of ``late_clock_arrivals`` in ``flow/clock_branches.tcl``, the measure that the tree stage itself uses.

Where the time goes
-------------------

On these estimates the 10,282 ck_lane registers arrive from 295.9 to 364.9 ps (1,071 after 345 ps, 486 after 350 ps). The late ones sit behind one long stage each:

- ``clknet_0_clk_lane``, the root net of the gated branches (driver at (180.9, 79.8) um), has 13 loads from x = 41.8 to 298.0 um, eight of them copies made by the long-net split, which feeds each copy from the input net of the buffer that it copies. Input slews at its loads are 107 to 272 ps. The stage from its driver's output to the output of the copy ``clkbuf_split_9`` at (298.0, 101.5) um takes 120.2 ps, and the 220 registers of lane 7's coarse-deskew read clock behind it arrive at 362.7 to 364.9 ps. ``clkbuf_split_8`` (lane 1's coarse deskew, F16's latest routed register) takes 79.3 ps and its 498 registers reach 351.1 ps.
- In the register tree (7,002 registers behind ``clkbuf_regs_0_ck_lane``, 295.9 to 360.4 ps), the level-3 net ``clknet_3_7_0_clk_lane_regs`` has 13 loads, and the stage to its copy ``clkbuf_split_93`` beyond a macro takes 77.7 ps; lane 7's front-end registers behind it reach 360.4 ps. Stages of 59 to 74 ps lead to the copies ``split_94``, ``split_95``, ``split_74``, ``split_59`` and ``split_44``.

Remedies tried
--------------

.. list-table::
   :header-rows: 1

   * - Change, in memory on the tree database
     - ck_lane registers, SS (ps)
     - Outcome
   * - None
     - 295.9 to 364.9
     - 
   * - ``clkbuf_0_clk_lane`` as BUFx24
     - 295.9 to 363.4
     - The stages are bound by the wire, not the driver; not used
   * - Also the six level-3 drivers of the register tree as BUFx24
     - 296.9 to 363.4
     - No further gain
   * - Also the root buffer and ``clkbuf_regs_0_ck_lane`` as BUFx24
     - 307.1 to 370.3
     - Worse: their larger inputs load the nets above
   * - Clock wires estimated on M6 (all clock nets)
     - 291.6 to 345.5
     - ck_half 309.3 to 355.7
   * - Clock wires estimated on M7 (all clock nets)
     - 286.1 to 339.7
     - ck_half 303.3 to 347.7
   * - Far loads fed through repeaters, all candidates of a net at once, at half and then a quarter of the way
     - 295.9 to 360.4
     - The moves changed each other's arrivals, and feeds at the upper levels of the register tree added a buffer delay to whole quadrants; 5 of 23 kept
   * - Far loads tried one at a time, latest first, fed at 0.3, 0.5 and 0.7 of the way
     - 295.9 to 360.4 (1 of 14 kept)
     - Only ``clkbuf_split_9`` gained (364.9 to 352.6 ps); every other position was inside a macro or slower
   * - Far loads tried one at a time, fed at 0.15 to 0.85 of the way or hung on any tree net within 40 um
     - 293.4 to 349.5 (6 moved)
     - Kept; 1,342 s for the step

The estimates on M6 and M7 would gain most, but the tree's horizontal wires already run on M6 (M4 and M6 are the horizontal layers of the clock range) and the leaves are routed as signals, so only the vertical trunk wires could move from M5 to M7. A global route of F16's ``4_cts.odb`` with the clock range set to M6 to M7 (``set_routing_layers -clock M6-M7``, otherwise ``flow/route_layers.tcl``) had used its 50 congestion iterations on the clock nets and was in the second round of overflow iterations after 31 min at 7 threads, against 9 min for the same route with M5 to M7 (no overflow, setup -47.3 ps, ck_lane 295.2 to 391.2 ps on the global-route estimates). It was stopped, and the clock range stays M5 to M7.

In the last row, ``clkbuf_split_9`` was fed through a repeater at 0.15 of the way (to 348.5 ps), ``clkbuf_split_174`` likewise (335.2 to 326.3 ps), and ``split_93``, ``split_94``, ``split_8`` and ``split_59`` were hung on nearby nets (360.4 to 308.1, 341.8 to 302.5, 352.6 to 343.0 and 348.5 to 340.1 ps). Three of those four nets belonged to the macro branches, which the tree stage builds after this point in the flow, and one of them was a branch's delay stage, which the global-route step may take out again.

What the flow takes
-------------------

``flow/cts.tcl`` now calls ``speed_far_tree_loads`` (``flow/clock_branches.tcl``) after the macro branches, with the last row's search narrowed: the delay stages of the macro branches are left out, and so is any net driven less than 20 ps before the candidate's own output (most of the nets within reach were leaves' parents at 330 ps or later and made the candidate 60 to 110 ps later); the positions of a repeater are 0.15, 0.3 and 0.5 of the way. A first form at ``6f8ce54`` left out every net driven more than 15 ps after the candidate's own net, which dropped the macro-branch repeater that took ``clkbuf_split_8`` to 343.0 ps; its tree stage moved three loads and left ``split_8``'s registers at 352.6 ps, and it was stopped during its tree stage. Run F19 (``948314f``) gives the outcome of the step as it stands (runs/F19-clean-run.rst).
