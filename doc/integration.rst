Integration notes
=================

This page is for the chip team that places ``rx_lane_allocator`` beside the SerDes quad and the FEC decoder. The block is hardened flat and delivered as one macro.

Placement in the chip
---------------------

The block abuts the SerDes quad's digital PMA on its south edge. The PMA bus, ``pma_signal_ok`` and ``ck_lane`` enter there, lanes 0 to 3 west of the keep-out and lanes 4 to 7 east of it. The keep-out of 25 x 40 um at the centre of the south edge is left for the quad's PLL and reference buffer: the block has no cells, wires or power grid in it, and the chip may route the PLL's own wiring through it.

The FEC decoder sits on the north edge. ``fec_data`` leaves interleaved by bit, so bit b of the eight output lanes stands side by side, followed by ``fec_valid``, ``fec_port``, ``fec_marker``, ``fec_marker_pos`` and the forwarded clock ``fec_ck_half``. The flow writes the pin order into ``build/flow/pin_order.csv``. The MAC's link status input is on the east edge (``link_up``, ``link_fault``, ``link_ck_half``), and AXI4-Lite, the resets and the scan pins are on the west edge.

Clocks
------

Drive ``ck_lane`` from the quad's PLL at 1.0625 GHz and ``aclk`` from the fabric at 531.25 MHz. They are asynchronous to each other. The block divides ck_lane by two and four itself and forwards ck_half on ``fec_ck_half`` and ``link_ck_half``. Time the FEC and MAC inputs against these forwarded clocks: the block's output budgets (850 ps and 1,000 ps) count from them. ``scan_clk`` is used only with ``scan_mode`` high.

Resets and bring-up
-------------------

Assert ``lane_rst_n`` and ``aresetn`` together at power-up. Both may be asserted at any time without a clock, and each releases synchronously inside the block. After ``lane_rst_n`` releases, program ``MAP`` and every port's ``SPACING``, then poll ``STATUS`` for ``link_up``. With real markers a port needs up to ten marker periods to find its bit offsets and three more to lock. See :doc:`interface` for everything that software and the decoder see.

Timing constraints
------------------

The constraints are kept per mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Files
     - Case analysis
   * - func
     - ``constraints/func/clocks.sdc``, ``ports.sdc``, ``exceptions.sdc``
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - shift
     - ``constraints/shift/clocks.sdc``, ``ports.sdc``
     - ``scan_mode`` = 1, ``scan_en`` = 1

The port delays in these files use the mean clock arrival at the block's registers, so read them after the clock tree is built. The exceptions and their reasons are listed in :doc:`exceptions`.

Hand-off views
--------------

``make gds`` writes ``build/flow/final.gds``, and ``make views`` writes the other views into ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - ``rx_lane_allocator.lef``
   * - Timing model, one per corner (SS, TT, FF), each written in a session with that corner alone
     - ``rx_lane_allocator_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Parasitics of the routed wires, one per corner
     - ``rx_lane_allocator_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - Netlist
     - ``rx_lane_allocator.v``
   * - Constraints of each mode
     - ``func/*.sdc``, ``shift/*.sdc``
   * - Pin order
     - ``pin_order.csv``

The timing models are written from constraints without the driving cells, so that the clock port's driver is not counted into every arc. ``make clock-report`` writes the crossing spread list, one line per capture endpoint with its launch pin and both arrivals, to ``build/flow/reports/clock_spread_SS.txt`` and ``clock_spread_FF.txt``. The block is not signed off: use these views for planning, and read the open items in the README before you close timing at the top.

Scan
----

There are 16 chains, each within one clock domain, so no lockup latch is needed. ASAP7's scan flop has only an inverted output, so each chain inverts at every stage. The reset synchronizers are outside the chains and are bypassed by the reset pins while ``scan_mode`` is high.
