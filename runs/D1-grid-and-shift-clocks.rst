D1: power grid, shift-mode clocks and the ECO rounds
=====================================================

D1 is a new run from the floorplan on the synthesized netlist of run C2 (commit 4af4fd2 for the flow). It answers three classes of failure that run C2 left: static IR drop, hold in shift mode, and the timing read on the routed wires.

Static IR drop
--------------

Run C2 dropped 22.4% on VDD and 22.2% on VSS at the lock-context macro, 7.5% at the worst standard cell and 2.0% at the median, against 3%. An OpenROAD analysis of the C2 database, with sign-off's per-instance powers (6 mW on each macro), its layer and via resistances and its feed points, gave the same figures (22.35%, 7.53% and 2.01% on VDD), and was then used to try ten grids on that database. Three causes showed:

- The three centre-column register files draw 8.6 mA each, and reached M6 only through 0.12 um M5 straps, with M6 straps 10.8 um apart.
- M8 and M9 ran every 43.2 um per rail, with one feed point per bump, which added about 2% everywhere.
- The rows beside the lane RAMs are fed from one end only, and beside lanes 0 and 1 the nearest M5 pair stood 9.2 um from the halo.

.. list-table::
   :header-rows: 1

   * - Item
     - C2
     - D1
   * - M8 and M9 straps
     - 1.6 um pairs every 43.2 um
     - 1.6 um pairs every 5.4 um
   * - Core M5 offset
     - 0.3 um
     - 2.06 um, a pair just outside the lane RAM halos
   * - Core M5 to M8
     - through M6 and M7 straps only
     - stacked vias, four cuts at most, 0.078 um cut pitch
   * - Macro grid
     - M5 every 5.4 um, halo 1.08 um
     - M5 every 2.16 um with stacked vias to M8, halo 0.54 um

The M5 to M7 pitch, which the crossbar needs, is unchanged. The bumps stay where C2 had its feed points, one per rail on a 43.2 um grid, now at every eighth strap (``scripts/power_sources.tcl``). On the C2 database the analysis gave 1.98% on VDD and 1.97% on VSS with one feed point per bump, and 1.66% and 1.71% with each bump taken as a 16 um pad over several strap crossings. The project keeps the first, more pessimistic model. The macro grid's halo is half the placement halo, because pdngen removed a core VSS strap 0.07 um outside the old one.

Shift-mode clocks
-----------------

In shift mode every tree hangs on scan_clk, but each was built for its functional clock. The divided trees lack the divider's delay and the aclk tree is much shallower, so paths between domains missed hold by up to 276 ps in C2. A new clock-tree session in shift mode puts a chain of buffers on the scan_clk leg of the ck_half, ck_quarter and aclk muxes, which only scan_clk passes, until each domain's mean register arrival at SS is within 20 ps of ck_lane's:

.. code-block:: text

   cts: shift, half leads lane by 75.3 ps at SS with 0 buffers
   cts: shift, quarter leads lane by 107.8 ps at SS with 0 buffers
   cts: shift, axi leads lane by 402.1 ps at SS with 0 buffers
   ...
   cts: shift, half leads lane by 10.6 ps at SS with 2 buffers
   cts: shift, quarter leads lane by -1.9 ps at SS with 4 buffers
   cts: shift, axi leads lane by 0.3 ps at SS with 17 buffers

On the C2 tree, before any hold repair, the worst shift-mode hold at FF on placement estimates went from -238.8 ps to -80.5 ps. A last session repairs hold at FF in shift mode: in D1 it found 907 endpoints (worst -72.4 ps) and inserted 2,293 buffers, after 13,562 in func mode.

Two smaller changes went into the tree step. In C2 the worst clock-pin slew, 154.9 ps at TT, was on a lane 0 front-end flop that the tree builder had left on an inner tree net (``clknet_4_0_0``). Such flops now get a buffer of their own. The D1 tree left none. Each macro clock pin also gets its own BUFx8 beside the nearest leaf's driver instead of hanging on the leaf itself, so that its wire is no longer on the leaf's flops.

Timing on the routed wires
--------------------------

OpenROAD's extraction held in memory read hold at FF on the C2 database as -28.0 ps. The same extraction written to SPEF and read back read -45.0 ps, as sign-off did. The ECO rounds and the hand-off timing models now use the SPEF read back.

An ECO round at FF on the C2 database (E2) inserted 38 hold buffers for 744 endpoints and routed globally with the congestion allowed. Its detailed route used 40 GB on 4 threads and was stopped by hand at 10% of its first pass, so that the D1 clock-tree trial could run. Detailed routing needs most of the machine's memory at any thread count, so nothing else can run beside it.

Routing and sign-off
--------------------

Global route needed 13 extra iterations and ended with no overflow. Repair there, with a 20% slew margin and a 10 ps setup margin, inserted 1,456 buffers in 750 nets and left setup at +5.5 ps on the estimates. Detailed routing was killed by the kernel at 46.7 GB in its second pass on the first try, and ran through on the second with a 24 GB swap file (1.3 GB of it used): 0 violations after 7 passes in 112 minutes, peak 48 GB. The first netlist written had a net and a cell of the same name (``clock_macro_0``), which the sign-off netlist reader rejects, so the final stage now renames such nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - D1
   * - Setup, worst
     - SS -5.6 ps (1 endpoint)
     - met in both modes at every corner
   * - Hold, func mode, FF
     - -45.0 ps (208)
     - -76.9 ps (686)
   * - Hold, shift mode, SS
     - -275.6 ps (660)
     - -98.2 ps (73)
   * - Output hold, shift mode
     - -175.7 ps (40 ports)
     - met
   * - Slew, SS
     - 990 pins, worst 495 ps
     - 19 pins, worst 383.8 ps
   * - ck_lane skew at SS (own script)
     - 96.5 ps
     - 137.9 ps
   * - ck_half to ck_lane spread at SS
     - 67.7 ps
     - 102.3 ps

The macros' own clock buffers were a step back. Fed from the net above the nearest leaf but placed beside that leaf's driver, they leave a 5 to 33 um wire to each macro behind one more buffer, and the macros became the latest ck_lane sinks (475.0 ps at SS). Hold at their write-data inputs and the spread into their address pins moved the wrong way. The next run should hang the macros on a leaf again.
