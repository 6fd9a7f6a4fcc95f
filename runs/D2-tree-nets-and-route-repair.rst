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

D1 reached 0 after its 9th pass, in 112 minutes. D2 was down to one violation after about 15 passes and was still iterating on it, past 4 hours and at a peak of 47.7 GB, with its log stalled for an hour in the 49th pass, when these notes were written, so D2 has no routed database, GDS or sign-off run yet. The router's own report of that violation and the sign-off figures on D2 are still to come.
