L1: the global router's reserve by layer
=========================================

Run F3's detailed route took 47 min for its first pass and 62 min for its second at 12 threads, and ended the first pass with 54,819 markers, 30,676 of them on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
   Metal Spacing      661      0   1476      0   1326      0    500
   Recheck             32      0   6740      0   4429      0   1238
   Short                0      1   6234    300   2519     41    778
   eolKeepOut           0      0  14619      0   3831      0   2542

Its global routes, with a quarter of every layer's tracks left to the detailed router (``set_global_routing_layer_adjustment M2-M7 0.25``), used 38% of M2 and M3, 33% of M4 and only 18, 20 and 2% of M5, M6 and M7. The markers sit where the router has to reach M1 pins from M2 beside wires that the global router put on M2 too. L1 leaves the detailed router more of the lower layers and moves wiring up, and judges it at global route on the same database as F3.

Each trial started from a copy of F3's ``4_cts.odb`` (commit ``5dff353``; the tree part with defaults gives the same database on later commits, run T1) and ran global route, its repair and the four rounds with ``make -o 4_cts.odb`` at 6 threads, side by side with each other and with the first stages of run F4.

- F3: 25% on M2 to M7.
- A: 60% on M2, 45% on M3, 30% on M4, 15% on M5 to M7 (``flow/route_layers.tcl``, commit ``3c9ee0d``).
- B: 50% on M2, 40% on M3, 25% on M4, 15% on M5 to M7.

Global routes
-------------

Demand in global-route edges from ``GRT-0096`` after the first global route (F3's from its log), no overflow on any layer in any trial:

.. list-table::
   :header-rows: 1

   * - Layer
     - F3
     - A
     - B
   * - M2
     - 428,416 (38.1%)
     - 251,176 (45.3%)
     - 311,553 (41.8%)
   * - M3
     - 599,433 (38.4%)
     - 457,534 (43.1%)
     - 492,739 (41.4%)
   * - M4
     - 395,549 (33.3%)
     - 452,388 (42.7%)
     - 443,200 (37.3%)
   * - M5
     - 224,005 (17.6%)
     - 373,087 (26.1%)
     - 329,190 (23.0%)
   * - M6
     - 202,241 (20.2%)
     - 311,687 (27.3%)
     - 266,449 (23.3%)
   * - M7
     - 21,478 (2.1%)
     - 61,053 (5.3%)
     - 39,946 (3.5%)
   * - Wire length
     - 1,284,730 um
     - 1,316,450 um
     - 1,295,450 um

Worst slack at SS in func mode from the route logs (``route: ...`` lines), and hold buffers of the four rounds:

.. list-table::
   :header-rows: 1

   * - Step
     - F3
     - A
     - B
   * - Setup after the first global route
     - -332.4 ps
     - -57.9 ps
     - -50.0 ps
   * - Setup after the repair session
     - +7.1 ps
     - -1.4 ps
     - +2.3 ps
   * - Hold at FF before the func round / shift round
     - -20.9 / -43.4 ps
     - -16.6 / -21.6 ps
     - -32.5 / -22.7 ps
   * - Setup after the last round
     - +9.8 ps
     - +8.9 ps
     - -0.1 ps
   * - Hold buffers, FF func, FF shift, SS shift
     - not counted here
     - 1,262, 384, 34
     - 1,323, 850, 23

A moves 41% of M2's demand and 24% of M3's to M4 to M7 for 2.5% more wire, and ends the rounds with setup met. B keeps more on M2 and ends the last round 0.1 ps short.

First pass of the detailed route
--------------------------------

A's ``5_1_grt.odb`` was routed with ``ROUTE_END_ITER=1`` at 6 threads beside F4's global route, and stopped at 40% of the first pass when F4's own route started, so that the two routers would not share the memory. Pin access took 12 min 34 s (1 h 15 min of CPU). The router's lines, against F3's at 12 threads:

.. code-block:: text

   A, 6 threads                                F3, 12 threads
   Completing 20% with 0 violations.           Completing 20% with 0 violations.
   elapsed time = 00:10:17, memory = 16891 MB  elapsed time = 00:06:32, memory = 17704 MB
   Completing 30% with 9150 violations.        Completing 30% with 12051 violations.
   elapsed time = 00:13:27, memory = 19018 MB  elapsed time = 00:08:31, memory = 20198 MB
   Completing 40% with 9150 violations.        Completing 40% with 12051 violations.
   elapsed time = 00:24:07, memory = 19237 MB  elapsed time = 00:14:14, memory = 20383 MB

At 30% A had 24% fewer markers than F3, at half the threads, in 1.6 times F3's time (its 30 to 40% stretch ran while F4's global route and pin access shared the cores). B was not detail routed.

A went into the flow (``3c9ee0d``) before its route was seen, because the clean run F4 had to start early in the session to end within it, and the global-route figures above and the notes of ``signoff help closing`` (sky130hd at size, ihp-sg13g2 at size), where the same kind of change, more reserved on the lower layers and less on the upper ones, halved the detailed route, were the evidence at hand. F4's own route is the measure of it: see its record. F4's ``4_cts.odb`` is byte for byte F3's, and its ``5_1_grt.odb`` byte for byte trial A's (same MD5 sums), so A's global-route figures above are F4's.
