F2: clock trees from the data flow and hold at its cause
=========================================================

F2 runs the RTL as changed after the freeze (commit ``4b7cb42`` for the RTL, ``6f1421a`` for the flow), started with an empty build folder. F1 ran the same RTL with the previous tree step and was cut off during global routing. Run A1 had measured where D2's insertion went and which hold misses its tree left. This record gives the attempts on the ck_lane and ck_half insertion targets, the hold classes before repair against A1's, and the hold buffers that the repairs added.

Clock tree attempts
-------------------

The limits are 350 ps of ck_lane insertion and 420 ps of ck_half and ck_quarter insertion at SS and FF, with 80 ps of skew in each domain. In D2 the ck_lane trunk had BUFx4 delay stages that bring its flops to ck_half, and the latest ck_lane sink was the lane 5 deskew macro, clocked from a buffer beside a leaf driver. The attempts below keep the stock tree builder for the leaf clusters and change what lies above them. K1 to K4 ran the tree step alone on D2's placement, F1 and F2 are whole runs on the new RTL. All figures are late arrivals at SS on placement estimates with the clock wires on M5 (``scripts/clock_report.sh`` on ``4_1_cts_tree.odb``, or the same script's arrival search for the trials), except the routed D2 row.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - ck_lane earliest / latest (ps)
     - ck_lane skew (ps)
     - Macros (ps)
     - ck_half latest (ps)
   * - D2 tree
     - macro buffers beside a leaf driver, ck_lane root delay to meet ck_half
     - 363.8 / 442.0
     - 78.2
     - 392.4 to 442.0
     - 434.1
   * - D2, routed
     - as above, after the ECO
     - 422.2 at the lane 5 macro
     - 92.6
     - up to 422.2
     - 428.1
   * - K1
     - each macro buffer one level up, beside the upper driver
     - 363.8 / 448.4
     - 84.6
     - 370.1 to 448.4
     - 
   * - K2
     - each macro buffer beside its pin, fed one level up
     - 363.8 / 446.4
     - 82.7
     - 374.1 to 417.5
     - 
   * - K3
     - as K2, fed two levels up
     - 363.8 / 453.4
     - 89.7
     - 370.5 to 401.7
     - 
   * - K4
     - three macro branches (west, centre, east) off the end of the root delay chain, delayed to 30 ps before the flop mean, SLVT clock muxes, divider flops plain, chains stitched again by leaf, four split passes
     - 377.8 / 454.5
     - 76.7
     - 377.8 to 386.2
     - 432.5
   * - F1
     - K4 with one split pass, new RTL
     - 375.7 / 450.6
     - 74.9
     - 375.7 to 385.0
     - 431.8
   * - F2
     - branches tapped at the ck_lane root buffer, ahead of the delay stages, first repeater beside it
     - 358.7 / 433.3
     - 74.5
     - from 358.7
     - 431.8

K1 to K3 moved the macros earlier, but each stub from an upper tree net loaded that net and made the flops below it later, so the latest sink moved from a macro to a flop and the skew rose. Branches of their own (K4) took the macros off the flop tree and brought their spread under 10 ps. Tapped after the root delay chain (K4, F1), the branch wires loaded its last BUFx4 stage and the ck_lane flops came about 20 ps later (flop mean 417.7 ps in K4 against 395.3 in D2). F2 taps the branches at the root buffer, with a repeater beside it, and gives the lowest latest arrival of the attempts at this stage. At FF, F2 reads 292.9 ps on ck_lane, 280.1 on ck_half and 238.4 on ck_quarter, all within their limits.

The ck_lane insertion target of 350 ps is missed after these attempts, best figure 433.3 ps at SS at the tree stage (F2). What limits it is the balance with ck_half. The ck_lane trunk is delayed until its flops meet ck_half's mean, and ck_half starts one divider clock-to-output after the ck_lane root, passes its own mux and root buffer, and then a tree of 6,482 registers with as many levels as ck_lane's 9,242. The port, driving cell and scan mux alone take 64 ps (run A1). To bring ck_lane to 350 ps, the divided trees must be about 90 ps shallower than ck_lane's, so that ck_lane needs no delay stage: a designed trunk with large buffers and fewer, larger leaf clusters under ck_half. That was not attempted. The ck_half target of 420 ps is missed by 11.8 ps in F2 at this stage, for the same reason.

Hold classes before repair
--------------------------

``scripts/hold_classes.tcl`` on ``4_1_cts_shift.odb`` at FF, before any repair, with placement parasitics, against run A1's table for D2:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Run
     - Endpoints
     - Total (ps)
     - Worst (ps)
     - Scan input
     - Flop data
     - Macro input
     - Other
   * - func, FF
     - D2 (A1)
     - 3,593
     - -94,480
     - -201.8
     - 859
     - 1,024
     - 1,640
     - 70 output ports
   * - func, FF
     - F2
     - 2,087
     - -46,213.5
     - -50.7
     - 127
     - 953
     - 1,000
     - 7 output ports
   * - shift, FF
     - D2 (A1)
     - 3,791
     - -122,273
     - -201.8
     - 859
     - 1,274
     - 1,651
     - 6 removal, 1 clock-gate enable
   * - shift, FF
     - F2
     - 2,498
     - -83,586.1
     - -88.1
     - 127
     - 1,364
     - 1,000
     - 5 removal, 2 clock-gate enables

The scan inputs fell from 859 to 127 once the divider flops left the chains and the chains were stitched again by leaf. The macro inputs fell from 1,640 to 1,000, but not to zero: the macros now arrive with their own branch, yet the write-gather registers that launch their data sit on early leaves beside them. The worst macro class (lane 4, 199 inputs) launches at 206.2 ps and captures at 245.2 ps at FF, 39.0 ps later, on top of the macro's own 50 ps hold. The branch delay was set against the mean of all ck_lane flops, not against these launch registers, so a further step would aim each bank at its own launch registers. The front-end ``pin_register`` flops (about 100 a lane) are the worst flop-data class, from ``pma_data``, whose input delay counts from the mean ck_lane arrival.

Hold buffers added by the repairs at the tree stage:

.. list-table::
   :header-rows: 1

   * - Session
     - D2: endpoints, buffers
     - F2: endpoints, buffers
   * - FF, func mode (``4_3_cts_hold``)
     - 4,512, 12,897
     - 2,613, 6,663
   * - FF, shift mode (``4_cts``)
     - 880, 1,868
     - 862, 2,660

Figures from ``RSZ-0046`` and ``RSZ-0032`` in the stage logs. F1's first tree gave 2,611 and 6,357 in func mode and 875 and 2,634 in shift mode.
