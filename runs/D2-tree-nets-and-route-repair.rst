D2: long tree nets, macro clocks and hold repair on the global routes
=======================================================================

D2 is a new run from the floorplan on the synthesized netlist of run C2 (commit a1d16d7 for the flow). It answers the classes of failure that the whole sign-off run on D1 left: hold in both modes, clock-pin slew, the ck_lane skew and insertion at the macros, slew at SS and on the scan enable, and the macro grid's DRC markers.

Long tree nets
--------------

In D1 the latest ck_lane sinks were the deskew macros, at 475.0 ps at SS. Their own clock buffers were not the cause. Those buffers hung on the same upper-level net as the leaf drivers beside them, and that net (``clknet_4_5_0_clk_lane_regs``) ran from its driver at x = 86.8 um to leaf drivers at x = 37 to 44 um. On the routed wires of D1 at SS:

.. code-block:: text

   clkbuf_4_5_0_clk_lane_regs   at 86.8 88.0   slew  21.0  arrival 319.2
   clkbuf_leaf_65_clk_lane_regs at 89.2 106.7  slew  82.3  arrival 341.5
   clkbuf_leaf_57_clk_lane_regs at 43.3 81.0   slew 255.6  arrival 404.2
   clock_macro_0                at 43.3 81.3   slew 255.4  arrival 404.2

The far leaf drivers and the macro buffers beside them started 85 ps late. The 80 register clock pins over 60 ps at TT were on leaf nets of the same kind, 45 to 90 um long with 9 to 31 sinks, whose drivers had output slews of 9 to 21 ps. The tree builder clusters by sink count and leaves such nets, and the ``-sink_clustering_max_diameter`` of 40 um did not bound them.

Four trials of the tree step alone on the D2 placement, timed at TT on placement estimates:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ck_lane arrivals, mean / p99 / max (ps)
     - Tree nets over 40 um
   * - T1
     - as D1
     - 301.6 / 348.0 / 372.5
     - 157
   * - T2
     - clusters of 20 sinks and 20 um
     - 323.8 / 370.1 / 398.2
     - 139
   * - T3
     - T2, then ``repair_clock_nets -max_wire_length 40``
     - 367.0 / 412.5 / 432.3
     - 100
   * - T4
     - long nets split
     - 301.8 / 325.7 / 353.3
     - 136 (22 of them leaf nets, against 87)

T2 and T3 add levels and delay everywhere. T4 keeps the tree and cuts every net over 40 um along its longer side into groups of about 25 um. The group nearest the driver stays, and each other group gets a copy of the driver at its centre, fed from the driver's own input net, so every sink keeps its depth. In D2 it copied 152 buffers. The nets that it lengthens are the copies' input nets, whose drivers are strong and lightly loaded. The macro clock buffers are now BUFx16f.

Hold repair on the global routes
--------------------------------

In D1 hold had been repaired at FF on placement estimates after the tree, and read -73.5 ps at FF on the global routes of the same database, against -76.9 ps at sign-off. The detailed routes moved it little, so the repair belongs after global routing. Four sessions now follow the global route, each with one corner and one mode, and each routes the moved cells' nets again incrementally:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold before (ps)
     - Endpoints
     - Hold buffers
     - Worst hold after (ps)
   * - FF, func (10 ps margin)
     - -36.1
     - 3,562
     - 5,391
     - -3.3 (one endpoint)
   * - FF, shift
     - -20.3
     - 119
     - 123
     - +10.0
   * - SS, shift (with removal)
     - -61.6
     - 62
     - 142
     - +12.7
   * - SS, func (then setup)
     - +28.3
     - 0
     - 0
     - +28.3

The hold buffers took setup at SS from +2.3 ps to -43.8 ps, and the last session repaired it to +9.7 ps. Global routing itself ended with no overflow (25.8% of the M2 to M7 resources used), and none of the incremental routes reported overflow. The scan enable and test mode nets, which case analysis holds constant in func mode, are now buffered in the repair at global route too. In D1, 16 scan-enable pins of lane 7 were over the slew limit at FF.

Macro grid
----------

The 172 M6.W.2 and 22 V7.M7.EN.1 markers of D1 sat at the macro grid's stacked vias from M5 to M8, which had full via arrays as tall as the M8 straps. Those stacks are now limited to four cuts, as the core's were, where D1 had no marker.

Detailed routing
----------------

Detailed routing started with about 4,600 more hold buffers than D1 (20,421 against 15,855) and took longer to settle:

.. list-table::
   :header-rows: 1

   * - Pass
     - D1 violations
     - D2 violations
   * - 1st
     - 45,308
     - 61,176
   * - 2nd
     - 8,224
     - 13,577
   * - 3rd
     - 6,674
     - 11,068
   * - 4th
     - 397
     - 2,061

D1 reached 0 after its 9th pass, in 112 minutes. The first D2 route (commit a1d16d7) was down to one violation after its 14th pass and then iterated on it for over two hours, with its log stalled for an hour in the 49th pass, until it was stopped at the end of a session. The route was run again from the same global routes (commit e74cd96, 12 threads), now capped at 16 passes (``flow/detail.tcl``), and repeated the first run pass for pass:

.. code-block:: text

   pass    0      1      2     3    4    5    6    7    8    9   10  11  12  13  14  15
   left 61176  13577  11068  2061  911  667  330  238  171  112  56  33  14  14   1   1
   min     27     36     24    13    3    2    2    1    1    1   1   3   1   2   3   1

It took 126 minutes with pin access (7,577 s, peak 48.8 GB). The marker left is an M3 metal spacing between ``net5250`` (``load_slew5267`` to ``hold7858``) and a VDD via landing at x = 251.78 um, y = 112.59 um, on the row boundary between two lane 5 front-end registers:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VDD net:net5250
           bbox = (251.7770, 112.5730) - (251.7840, 112.6070) on Layer M3

A repair would take another detailed route of the whole block, so it is listed (``reports/route_markers.rpt``, ``make check-final`` fails on it) and left to sign-off's DRC.

Timing ECO by threshold-voltage swaps
-------------------------------------

A buffer ECO was tried first on D1's routed database (run E3): one round at FF placed 2,510 hold buffers, tore up 4,756 nets, and took 19 minutes to route them again globally, before a detailed route that here costs two hours or more. The ECO of ``flow/eco.tcl`` (commits d04ac41 and 3b71449) swaps cells to their slower flavour instead (SL to L, L to R), which moves no wire. Each cell's worst setup slack at SS in func mode is its guard (25 ps at least); a register is swapped only while hold at its own data inputs keeps the 5 ps margin. The rounds' own figures, each in a fresh session on the SPEF written from the routed wires (OpenROAD, run D2):

.. list-table::
   :header-rows: 1

   * - Round
     - Worst hold before (ps)
     - Endpoints under 5 ps
     - Swaps
     - Worst hold after (ps)
   * - FF, func
     - -9.9
     - 41
     - 48
     - +3.9
   * - FF, shift
     - +0.5
     - 5
     - 5
     - +3.9
   * - TT, func
     - +11.2
     - 0
     - 0
     - +11.2
   * - TT, shift
     - +13.2
     - 0
     - 0
     - +13.2
   * - SS, shift
     - -20.6
     - 22
     - 21
     - -4.5 (2 endpoints, -6.0 ps in all)
   * - SS, func
     - +17.8
     - 0
     - 0
     - +17.8

The check at SS in func mode put back none of the 73 swaps: setup there stayed at +11.2 ps. The two endpoints left at SS in shift mode are AXI slave registers on aclk (``access_data[25]``, -4.5 ps, and ``access_address[2]``, -1.5 ps), whose paths had no cell left to slow within the guard.

Two findings came with the ECO. The SPEF reader took the nodes of the eleven nets that share a cell's name (the macros' clock nets, such as ``clock_macro_5:24``) for that cell's pins and dropped their parasitics (STA-1652). With those nets renamed before extraction, as the final stage renames them, FF hold in func mode read -9.9 ps, not -3.2. And in the session that made the FF swaps, OpenROAD read setup at FF as -560.3 ps after them, while a fresh session on the same database, and sessions that made the same 48 swaps with only setup queries in between (by database swap and by ``replace_cell`` alike), read +303.5 ps. The hold figures of that session matched the fresh one (+3.9 ps). The ECO therefore judges setup only in a fresh session.

Sign-off
--------

One whole ``signoff run signoff/rx_lane_allocator.toml -j 12 --record`` on the database of commit 3b71449 (55 minutes) gives SIGNOFF FAIL with 23 checks passing. Against D1:

.. list-table::
   :header-rows: 1

   * - Item
     - D1
     - D2
   * - hold, func mode, SS / TT / FF (ps)
     - -21.0 (11) / -46.6 (269) / -76.9 (686)
     - +17.8 / +11.2 / +3.9
   * - hold, shift mode, SS / TT / FF (ps)
     - -98.2 (73) / -48.1 (325) / -84.3 (816)
     - +8.5 / +2.4 / -12.5 (66)
   * - removal, shift mode, SS (ps)
     - -68.5 (4)
     - +30.4
   * - setup, func mode, SS (ps)
     - met
     - +11.2
   * - clock-pin slew at TT (ps)
     - 169.0 (80 pins)
     - 53.4, met
   * - port skew, shift mode, SS (ps)
     - 279.1 (2 divider flops)
     - 276.8 (the same 2)
   * - slew, SS / TT / FF (pins over, worst ps)
     - 19 (383.8) / - / 16 (331.4)
     - 8 (342.3) / 5 (320.3) / 36 (335.8)
   * - DRC markers in judged rules
     - 172 M6.W.2, 22 V7.M7.EN.1
     - none
   * - routing
     - pass
     - 1 M3 spacing (the router's last marker)
   * - IR drop VDD / VSS
     - 2.17% / 1.98%
     - 2.83% / 2.67%

The project's own clock report on D2 (``make clock-report``): ck_lane skew 92.6 ps at SS and 85.4 ps at FF (D1 137.9 and 127.3), ck_lane insertion 422.2 ps at SS (D1 475.0), ck_half 428.1 ps (D1 426.2), and every crossing spread within 80 ps (75.7 ps at SS, D1 102.3).

The hold misses left in shift mode at FF run from the port manager's spacing registers, on the ck_half leg of scan_clk (clock at 296 ps), to the lock engines' work registers behind their clock gates on ck_lane (386 ps). OpenROAD had read no such path: the ECO's FF round in shift mode saw +0.5 ps before its swaps. The ASAP7 clock gates' CLK to GCLK arcs carry the condition ``(ENA) + (!ENA * SE)``, and OpenSTA passes no edge through them when SE is held at 1 by case analysis, so the registers behind the gates were timed as unclocked in every shift-mode repair. ``flow/eco.tcl`` now reads a run-time copy of the register libraries with that condition taken off the gates' timing arcs (not their power and pulse-width groups). Its FF round in shift mode then read -12.5 ps on 66 endpoints, as sign-off did, and swapped 194 cells, to -5.6 ps on 12 endpoints; the rest of these paths' cells were already R or had too little setup slack.

D2b: the ECO again, with the clock gates timed
----------------------------------------------

The ECO of commit 49565d1 ran again on D2's filled database (the same detailed routes). Its rounds, each in a fresh session:

.. list-table::
   :header-rows: 1

   * - Round
     - Worst hold before (ps)
     - Endpoints under 5 ps
     - Swaps
     - Worst hold after (ps)
   * - FF, func
     - -9.9
     - 41
     - 48
     - +3.9
   * - FF, shift
     - -12.5 (258.7 in all)
     - 170
     - 194
     - -5.6 (12 endpoints, 30.4 in all)
   * - TT, func
     - +11.2
     - 0
     - 0
     - +11.2
   * - TT, shift
     - +11.7
     - 0
     - 0
     - +11.7
   * - SS, shift
     - -18.8
     - 7
     - 7
     - +5.5
   * - SS, func
     - +17.8
     - 0
     - 0
     - +17.8

249 swaps changed 245 cells (a few went from SL to L and then to R), and the check at SS put none back (setup +11.2 ps). The whole sign-off run on this database (D2b) read hold in shift mode at FF as -5.6 ps on 12 endpoints, 30.4 ps in all, the ECO's own figures to the tenth of a picosecond.

The whole run on D2b (``signoff run ... -j 12 --record``, 54 minutes) gives SIGNOFF OPEN with 24 checks passing: routing (the router's M3 marker), slack (hold in shift mode at FF, -5.6 ps on 12 endpoints), clocks (shift-mode port skew of the divider flops at SS, 276.8 ps) and electrical (slew on 8, 4 and 36 pins at SS, TT and FF) are open, each only on its pending row. drc passes, now that D1's pending rows are gone.
