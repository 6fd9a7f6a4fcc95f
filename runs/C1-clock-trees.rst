C1: building the clock trees
============================

C1 took the placed design of commit 337b136 through clock tree synthesis in several attempts on one placement. Each attempt was judged on the tree database with ``report_clock_latency`` and the worst slack at SS, placement parasitics and clock wires estimated on M5, before any repair.

The stock tree (LVT buffers, clusters chosen by the tree builder) put the divider flops at the leaves of the ck_lane tree like any other flop. ck_half then started a whole ck_lane insertion late, and the ck_half half mux drove the forwarded-clock wires and the trunk directly:

.. code-block:: text

   Clock ck_half
    303.91  349.48 source latency
    576.29         network latency ...g_lane[4].u_fine_deskew.mark_history[1]/CLK
    worst slack max -503.6
    worst slack min -627.8

The fixes went in one at a time:

1. The divider flops are clocked from the ck_lane mux output once the tree is built. The floorplan had meant to pin them at the clock root, but it looked for a flop on the mux input, where synthesis puts an inverter, so it pinned none. Both scripts now step back through the inverter.
2. SLVT tree buffers up to BUFx16f and clusters of up to 30 sinks. These took a level off the ck_half tree.
3. Each domain gets a root buffer beside its mux after the tree is built. The muxes had driven the trunk wires with 110 to 140 ps slews. A root buffer put in before the tree made it far worse (ck_lane up to 1,167 ps), because the tree builder balanced the tree below the buffer against the one above it with long delay chains.
4. The divider flops are sized up to SDFHx4 (clock-to-output 91 to 44 ps at SS).
5. The ck_lane trunk gets BUFx4 delay stages until the mean register arrival of ck_lane at SS is within 20 ps of ck_half's. This is the ck_lane root delay of the specification. One stage was enough: the lag fell from 39.1 to 3.9 ps.
6. The forwarded-clock port buffers are taken off the ck_half net before the tree is built and hung on the nearest register leaf after it. The tree builder had counted them with the clock gates and given them 46 delay buffers (1.1 ns at SS), which showed as a hold miss of 687 ps at ``fec_data``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - ck_half latency at SS (ps)
     - ck_lane latency at SS (ps)
     - Setup WNS at SS (ps)
     - Worst hold (ps)
   * - Stock tree
     - 880 to 1,063
     - 95 to 473
     - -503.6
     - -627.8
   * - Fixes 1 and 2
     - 688 to 843
     - 100 to 407
     - -78.7
     - -689.6
   * - Fix 3 (root buffer after the tree)
     - 552 to 698
     - 72 to 390
     - -36.2
     - -687.0
   * - Fixes 4 and 5
     - 486 to 615
     - 72 to 430
     - -40.1
     - -687.0
   * - Fix 6
     - 486 to 615
     - 72 to 430
     - -40.1
     - -258.8

The last hold miss is the scan path out of the divider flops, which are now clocked at the root while the next flop in their chain sits at a leaf. Hold repair mends it with a few buffers.

Repair
------

The first repair loaded SS and FF in one session. It repaired setup to +2.9 ps and then found 6,374 hold misses. It inserted 21,324 hold buffers, stopped at the buffer limit (RSZ-0060), and still left -178.8 ps. With both corners loaded, OpenSTA gives the divided clocks the slow corner's latency up to the divider at the fast corner too, so most of those misses did not exist. Setup is now repaired in a session with SS alone (-40.6 to -0.2 ps) and hold in one with FF alone: 4,818 endpoints, 14,445 hold buffers, +3.9% area, worst hold +3.0 ps at FF. Global routing repairs the same way.

Not measured here: the specification's insertion, skew and spread targets, which the project's clock report measures on the routed design, and the ck_lane insertion delay, which is over its 350 ps limit at the macros on this tree.
