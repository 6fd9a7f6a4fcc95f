Integration notes
=================

``rx_lane_allocator`` is hardened flat and delivered as one macro of 341.28 x 170.64 um. The NIC holds two instances, one for each module cage, and each instance sits between its own SerDes quad and its own FEC decoder. These notes are for you if you place and time those instances at the chip level. Every figure names the run that made it.

Run F19 is the routed database behind the views that ``make views`` writes now. It is a ``make signoff --record`` of commit ``bd123d2`` (the stages to placement taken from a fresh clone of ``0b06ef2`` with equal hashes), whose sign-off was made again at ``28d199f`` with ``make signoff-tool SIGNOFF_FLAGS="--record"`` on the same databases and views, after ``signoff`` had asked for a stale pending row of F16 to go. Its sign-off gives SIGNOFF PASS: 29 checks pass, and frozen, antenna, rebuilt, levels and record do not apply. The worst clock slew at TT is 38.2 ps against 60 ps. Every own check passes, the clock report among them (see Clocks). The README and ``runs/F19-clean-run.rst`` give the whole run.

The figures below from the views, the sign-off run and the own checks come from F19, except where a paragraph names F16: run F16 is the clean ``make signoff --record`` of commit ``a23221f``, on the same RTL, whose figures stand where F19's were not read again for these notes. Where neither gives a figure, the figure of an earlier run stays and the text names that run. The earlier runs are named where they are compared. Run F15 is the clean ``make signoff`` run of commit ``c5ea25b``, which has the same RTL as F16, and run F7 that of commit ``ee3f166``. Release 1.0's run F5 took the clean run F4 of commit ``3c9ee0d`` on from its ECO stage at commit ``fa6dfe8``. F2 is the run of commit ``2f643fa``, and D2b the routed database on the RTL of the freeze. The latency comes from the bench. Sign-off figures and the release are in the README.

``make views`` writes the views into ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``rx_lane_allocator.gds``
     - A copy of ``build/flow/final.gds``, the routed and filled block
   * - Abstract
     - ``rx_lane_allocator.lef``
     - Outline, every signal pin on its edge and layer, ``VDD`` and ``VSS`` on their M8 and M9 straps, obstructions on M1 to M7 and the implant layers everywhere except the keep-out, no obstruction on M8 and M9
   * - Netlist
     - ``rx_lane_allocator.v``, ``rx_lane_allocator_power.v``
     - The final netlist, without and with the supply pins
   * - Timing model
     - ``rx_lane_allocator_SS.lib``, ``_TT.lib``, ``_FF.lib``, each with a ``_min.lib`` beside it
     - Functional mode, one corner each, timed on the SPEF read back. The ``_min`` library holds the earliest clock-to-output of every output for min analysis
   * - Parasitics
     - ``rx_lane_allocator_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - The routed wires, extracted in each corner's session
   * - Constraints
     - ``func/*.sdc``, ``shift/*.sdc``, ``exceptions.rst``
     - The sign-off constraints of both modes and the table of their exceptions
   * - Pin order
     - ``pin_order.csv``
     - Every pin shape with its direction, edge, layer, centre and size, also committed as ``doc/pin_order.csv``
   * - Model check
     - ``compare_SS.txt``, ``_TT.txt``, ``_FF.txt``
     - Port slacks of the model and of the block, port by port (see Timing model)

The block is not signed off (see the README). Use these views for planning and read the open items before you close timing at the top.

Placement and orientation
-------------------------

Place the block with its long edges north and south, in R0 or mirrored about the vertical axis (MY). The PMA pins are on the south edge and the FEC pins on the north edge, so no rotation is possible, and the keep-out stays at the middle of the south edge in either orientation. Choose MY only for a cage whose quad is mirrored in the same way, because the lane order along the south edge is reversed with it.

The supply straps are the chip's grid over the block (see Power). In R0 the first ``VDD`` strap on M9 starts 4.68 um from the west edge and the first ``VSS`` strap 2.28 um from it, with a pitch of 5.4 um per rail. In MY the ``VDD`` straps start 5.60 um from the west edge, so the chip's M9 grid must follow that offset over a mirrored instance. Place the two instances a multiple of 5.4 um apart in x and in y, so that both line up with one chip grid.

Neighbours
----------

The SerDes quad's digital PMA abuts the south edge. ``pma_data`` and ``pma_signal_ok`` leave the south edge on M5, each lane's 101 pins in bit order under its front end, lanes 0 to 3 west of the keep-out and lanes 4 to 7 east of it. ``ck_lane`` is on M5 at x = 156.156 um, 2 um west of the keep-out, so the PLL's output reaches it from the quad's side of the edge.

The FEC decoder sits on the north edge. ``fec_data`` leaves on M5 interleaved by bit, so that bit b of the eight output lanes stands side by side. ``fec_valid``, ``fec_marker``, ``fec_port``, ``fec_marker_pos`` and the forwarded clock ``fec_ck_half`` (x = 177.132 um) take the middle of the edge. The MAC's link status input is on the east edge (``link_up``, ``link_fault`` and ``link_ck_half`` on M4), and AXI4-Lite, the resets and the scan pins are on the west edge on M4.

``doc/pin_order.csv`` gives every pin with its direction, edge, layer, centre and size in um. It was written by ``scripts/pin_order.tcl`` from the final database of run D2b. The tables that ``make views`` wrote from the final databases of F4 and F5 were the same line for line, and those of F7, F15 and F16 are the same as ``doc/pin_order.csv`` byte for byte (``cmp`` finds no difference in the 2,853 lines of F16's ``views/pin_order.csv``), so the pin order has not changed with release 1.1. It holds 2,649 signal pins (south 809, east 17, north 1,665, west 158) and the 202 strap shapes of ``VDD`` and ``VSS``.

Keep-out
--------

The keep-out is 25 x 40 um at the centre of the south edge, from x = 158.14 to 183.14 um and y = 0 to 40 um. It holds the quad's PLL and reference buffer. The block has a placement blockage and routing blockages on M1 to M9 there, and its power grid stops 1 um short of it on every side.

The chip places the PLL's devices there, routes the PLL's clock and reference wiring there on any signal layer, and feeds the PLL from its own grid on M8 and M9. The abstract therefore leaves the keep-out free on every layer it describes: M1 to M9 and the threshold-voltage implant layers (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``, ``SLVTN``, ``SLVTP``). ``write_abstract_lef -bloat_occupied_layers`` blocks whole layers, so ``scripts/lef_keepout.py`` cuts the keep-out, taken from the database's blockage, out of every obstruction and drops the M8 and M9 obstructions, where the block has only its straps (``make check-final`` on F16: no signal on M8 or M9).

``scripts/check_lef_keepout.py`` checks the written abstract. It places the keep-out from the outline and the 25 x 40 um of the floorplan, fails if any pin or obstruction overlaps it on any of the layers above, and fails if the obstructions leave any part of M1 to M7 outside the keep-out open. ``make views`` runs it. On the abstract that the views target wrote before this change (whole layers) it failed on all 15 layers, and on the abstracts of D2b, F4, F5, F7, F15 and F16 that ``make views`` wrote it passes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source and use
   * - ``ck_lane``
     - south edge
     - 1.0625 GHz
     - From the quad's PLL. Two clock gates in the block pass every second of its pulses (ck_half) and every fourth (ck_quarter)
   * - ``fec_ck_half``
     - north edge, output
     - 531.25 MHz
     - ck_half forwarded beside the FEC bus, high for 470.6 ps of each 1,882.35 ps (25% duty)
   * - ``link_ck_half``
     - east edge, output
     - 531.25 MHz
     - ck_half forwarded beside the link status, with the same waveform
   * - ``aclk``
     - west edge
     - 531.25 MHz
     - From the fabric, asynchronous to ``ck_lane``
   * - ``scan_clk``
     - west edge
     - 200 MHz
     - Shift clock, used only while ``scan_mode`` is high

The FEC bus, ``fec_valid``, ``fec_port``, ``fec_marker`` and ``fec_marker_pos`` are launched by rising ck_half edges in the output registers, and ``fec_ck_half`` is the same clock taken from a leaf of the ck_half tree through a port buffer. The decoder must capture the bus with the rising edge of ``fec_ck_half`` one ck_half period after the edge that launched it. The block changes the bus only between the forwarded edge at its pins (output delay minimum 0) and 850 ps before the next one (output delay maximum 850 ps). The decoder's own wiring, clock tree and setup time must therefore fit in the 850 ps, and its data path from the pins must be at least as slow as its clock path from ``fec_ck_half`` plus its hold time. The link status is captured with ``link_ck_half`` in the same way, with 1,000 ps.

ck_half is not a clock of 50% duty. It is the output of a clock gate on ``ck_lane`` that passes every second ck_lane pulse, so it rises with a rising ck_lane edge, stays high for half a ck_lane period (470.6 ps) and falls with the next falling ck_lane edge. Its period is 1,882.35 ps, and it is high for a quarter of it. ``constraints/func/clocks.sdc`` defines it with ``-edges {1 2 5}`` of ``ck_lane``. ``fec_ck_half`` and ``link_ck_half`` are taken from the ck_half tree, so they have this waveform at the pins too. Their rising edge follows a rising edge at ``ck_lane`` by the insertion to the port, and their falling edge follows the next falling edge at ``ck_lane`` by a slightly longer delay.

Use the rising edge of the forwarded clocks alone. Capture the bus and the link status on it, and give your block no falling-edge register, half-cycle path or clock derived from the falling edge on these clocks, because the falling edge comes only half a ck_lane period after the rising one. If your tools take the clock from the pin rather than from ``ck_lane``, define it with the same waveform, for example ``create_clock -period 1882.353 -waveform {0 470.588}``, so that a pulse-width check sees the short high phase.

``scripts/forwarded_edges.py`` reads the edges from each corner's timing model at the loads of ``ports.sdc`` (5 fF on ``fec_ck_half`` and 10 fF on ``link_ck_half``, no derate), and ``make views`` writes them to ``views/forwarded_edges.txt``. For each port it gives the rising edge after the rising edge at ``ck_lane``, the falling edge after the next falling edge at ``ck_lane``, and the time the port is high. Both edges pass the same cells, but the tree's buffers fall a little slower than they rise, so the port stays high somewhat longer than half a ck_lane period. The script fails when the falling delay differs from the rising one by more than 60 ps, and when the model has the port fall on a rising ck_lane edge, which is the waveform of release 1.0. Take the high time at each corner from ``forwarded_edges.txt`` if your pulse-width checks need it.

Run F19's timing models gave these edges in ``forwarded_edges.txt`` (no derate, 25% waveform). The rise counts from a rising edge at ``ck_lane``, the fall from the next falling edge there, and the high time is half a ck_lane period (470.6 ps) plus the fall less the rise. The script passed at all three corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Rise after ``ck_lane``
     - Fall after the next falling ``ck_lane`` edge
     - High time of 1,882.35 ps
   * - SS
     - ``fec_ck_half``
     - 329.4 ps
     - 354.7 ps
     - 495.9 ps (26.3%)
   * - SS
     - ``link_ck_half``
     - 354.8 ps
     - 378.4 ps
     - 494.1 ps (26.3%)
   * - TT
     - ``fec_ck_half``
     - 261.3 ps
     - 279.3 ps
     - 488.7 ps (26.0%)
   * - TT
     - ``link_ck_half``
     - 276.4 ps
     - 293.0 ps
     - 487.2 ps (25.9%)
   * - FF
     - ``fec_ck_half``
     - 225.8 ps
     - 240.0 ps
     - 484.8 ps (25.8%)
   * - FF
     - ``link_ck_half``
     - 235.2 ps
     - 247.9 ps
     - 483.3 ps (25.7%)

The fall less the rise is 12.7 to 25.3 ps, well inside the script's 60 ps.

``make clock-report`` on F19's final database, with the SPEF of each corner from F19's views, gave these late arrivals at the registers' clock pins, counted from the ``ck_lane`` pin with the sign-off derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Registers
     - Arrivals (insertion)
     - Skew
   * - SS
     - ck_lane
     - 10,285
     - 266.9 to 326.9 ps
     - 59.9 ps
   * - SS
     - ck_half
     - 6,545
     - 297.7 to 353.7 ps
     - 56.0 ps
   * - SS
     - ck_quarter
     - 150
     - 286.7 to 303.1 ps
     - 16.4 ps
   * - FF
     - ck_lane
     - 10,285
     - 168.6 to 222.0 ps
     - 53.4 ps
   * - FF
     - ck_half
     - 6,545
     - 193.2 to 243.2 ps
     - 50.1 ps
   * - FF
     - ck_quarter
     - 150
     - 179.1 to 197.5 ps
     - 18.4 ps

In F19 every target of the report is met at both corners: skew 80 ps in each domain, insertion 350 ps for ck_lane and 420 ps for the divided clocks, and the crossing spread 80 ps (worst 59.7 ps at SS, from lane 4's coarse-deskew ``deskew_data[94]`` to its fine deskew, and 45.6 ps at FF). The latest ck_lane register at SS is lane 2's coarse-deskew ``deskew_data[76]``. Run F16, on the same RTL, had missed the ck_lane targets at SS with a skew of 81.9 ps and an insertion of 354.8 ps, both at lane 1's ``deskew_data[144]``; the tree stage of F19 takes that register's branch and three others off the long stubs that held them late (``runs/F19-clean-run.rst``). In run F5, with the divider flops of release 1.0, the ck_lane registers had seen their clock 352.9 to 423.6 ps after the pin at SS.

Timing model
------------

``write_timing_model`` gives an output arcs only from the clocks that are defined on ports, and only its latest clock-to-output. ck_half and ck_quarter are defined inside the block, so on its own it gave the ck_half outputs no arc at all and the forwarded clock ports arcs from themselves (``fec_ck_half`` to ``fec_ck_half``, with negative delays on the falling edge), and the top would have timed hold at every output on the latest delay. ``flow/views.tcl`` therefore times every clocked output again after the model is written, at each load of the model's table and with no derate as the writer does. Each gets a ``rising_edge`` arc from ``ck_lane`` (``aclk`` for the AXI outputs), because every register launches on a rising edge and every rising ck_half and ck_quarter edge is a rising ck_lane edge. The latest delays go into ``rx_lane_allocator_<corner>.lib`` and the earliest into ``rx_lane_allocator_<corner>_min.lib``. Each forwarded clock port gets two arcs from ``ck_lane``, whose delays are the clock's insertion to the pin. A ``rising_edge`` arc holds the rise of the port and a ``falling_edge`` arc its fall, because the port falls on a falling ck_lane edge. ``write_timing_model`` itself gives the type ``falling_edge`` to an arc from a falling clock edge. 14 outputs are tied to a constant and have no arc (``fec_port`` bits 0, 1, 2, 4, 5, 6, 8, 11, 12, 13, 16 and 18, ``axi_bresp[0]`` and ``axi_rresp[0]``).

To time the model at the top, read both libraries of a corner, define the forwarded clocks on the instance pins and tell the tool which ck_lane edges launch the divided outputs:

.. code-block:: tcl

   read_liberty -max rx_lane_allocator_SS.lib
   read_liberty -min rx_lane_allocator_SS_min.lib
   create_generated_clock -name fec_ck_half -source [get_pins u_lane_allocator/ck_lane] \
     -edges {1 2 5} [get_pins u_lane_allocator/fec_ck_half]
   create_generated_clock -name link_ck_half -source [get_pins u_lane_allocator/ck_lane] \
     -edges {1 2 5} [get_pins u_lane_allocator/link_ck_half]
   set_multicycle_path 2 -setup -start -from [get_clocks ck_lane] -to [get_clocks {fec_ck_half link_ck_half}]
   set_multicycle_path 1 -hold -start -from [get_clocks ck_lane] -to [get_clocks {fec_ck_half link_ck_half}]

``-edges {1 2 5}`` gives the forwarded clocks the waveform of ck_half. They rise on the first ck_lane rising edge, fall on the next ck_lane falling edge and rise again on the third rising edge. Do not define them with ``-divide_by 2``, which gives a 50% waveform that the block does not have. The generated clocks take their rising latency through the model's ``rising_edge`` arc from ``ck_lane`` and their falling latency through its ``falling_edge`` arc. The model check below uses the same commands on the ports of a top level that holds nothing but the block. Without the multicycle pair the tool would launch the bus on every ck_lane edge and leave it half a ck_half period.

``scripts/compare_timing_model.sh`` checks the model against the block. At each corner it times the block on ``final.odb`` and the corner's SPEF with the functional clocks, uncertainties and exceptions, and the model in a top level that only instantiates it, with both libraries and the clocks and multicycle pair above. Both get the budgets of ``constraints/func/ports.sdc`` against the clock at the port, since the block's reference registers do not exist in the model, and no derate, as the model is written without one. It compares the setup and hold slack of every data port. It fails when the model is more than 5 ps optimistic or more than 25 ps pessimistic at any port, or when a port is timed on one side only. It also compares the rising and falling edges of the forwarded clocks at their ports, latest and earliest, and fails when the model's are more than 5 ps off the block's, and it reports the time each forwarded clock is high in the model. The reset and scan ports are left out, because the exceptions bound them by a maximum delay with no clock, and so are the 10 inputs that reach no cell (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_arprot`` and ``axi_awprot``). The 25 ps are for a pessimism that the model cannot avoid: the block takes a reconvergence credit on the clock path that the output registers share with the forwarded clocks, and a model arc carries none. The credit was read on release 1.0's run F5 and has not been measured on F7, F15 or F16. At SS, for hold without derates, it was 21.3 ps on ``fec_data[307]`` and ``fec_data[22]``, the ports where F5's model was most pessimistic, and 11.8 ps on ``fec_marker[3]`` (``report_checks -format full_clock_expanded`` on the SS SPEF of F5's views).

The largest differences on F19's views, model slack less block slack, are these (the check's summary lines in the log of ``make views``, also in ``views/compare_<corner>_model.log``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup and hold
     - Outputs, setup
     - Outputs, hold
     - Model against the block with sign-off derates
   * - SS
     - 0.00 ps
     - 0.67 ps optimistic (``axi_rdata[28]``), 19.16 ps pessimistic (``fec_marker_pos[6]``)
     - 19.18 ps pessimistic (``fec_data[1502]``), nowhere optimistic
     - up to 31.38 ps optimistic
   * - TT
     - 0.00 ps
     - 0.66 ps optimistic (``axi_rdata[28]``), 14.54 ps pessimistic (``fec_marker_pos[6]``)
     - 14.52 ps pessimistic (``fec_data[1502]``), nowhere optimistic
     - up to 24.23 ps optimistic
   * - FF
     - 0.00 ps
     - 0.61 ps optimistic (``axi_rdata[28]``), 12.32 ps pessimistic (``fec_marker_pos[6]``)
     - 12.28 ps pessimistic (``fec_data[1502]``), nowhere optimistic
     - up to 19.99 ps optimistic

The model's forwarded-clock edges, rise and fall, latest and earliest, came 0.33 to 0.47 ps before the block's at every corner, against 5 ps allowed. No port was timed on one side only. On the views of F5 (release 1.0, before the edge comparison) the largest output differences had been 21.41 ps pessimistic for setup and 21.57 ps for hold at SS.

On F19's views the check passes at SS, TT and FF, with 0 failures at each, as it did on F7's, F15's and F16's. On the model that ``write_timing_model`` wrote alone (the views of D2b before this change, read as both libraries) it failed at SS with 3,336 port checks timed in the block only and 241.29 ps of hold optimism at ``axi_arready``.

The model carries no on-chip variation. With the block's sign-off derates (5% on cells and nets, 10% on the macros) the block's port slacks are smaller than the model's by up to the figures in the last column, so keep that much margin on the block's ports at the top, or time the top with the block's netlist and SPEF.

Port budgets
------------

The top must honour the budgets of ``constraints/func/ports.sdc``. The budgets of the PMA and AXI ports count from the mean arrival of their clock at the block's registers (the register nearest the mean, at every corner), so add the block's insertion when you turn them into budgets at the pins. Those of the FEC and link outputs count from the rising edge of the forwarded clock at its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, maximum and minimum (ps)
     - Load
   * - ``pma_data``, ``pma_signal_ok`` (inputs)
     - ck_lane
     - 380, 0
     - 5 fF
   * - ``fec_data``, ``fec_valid``, ``fec_port``, ``fec_marker``, ``fec_marker_pos`` (outputs)
     - ``fec_ck_half``, at the pin
     - 850, 0
     - 5 fF
   * - AXI4-Lite inputs and outputs
     - aclk
     - 940, 0
     - 10 fF on outputs
   * - ``link_up``, ``link_fault`` (outputs)
     - ``link_ck_half``, at the pin
     - 1,000, 0
     - 10 fF

Every input is taken to be driven by a ``BUFx4_ASAP7_75t_R``. In shift mode every port has 2,000 ps against the mean arrival of ``scan_clk`` (``constraints/shift/ports.sdc``). Sign-off's ``slack`` check times these budgets in both modes at SS, TT and FF. In run F16 all 45 of its items pass. The least margins of the output items are +5.1 ps for hold at FF (``fec_data[1574]``) and +384.4 ps for setup at SS (``link_up[0]``), both in func mode. The least margins at the block's registers are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, SS
     - +2.67 ps
     - ``u_lane_align.u_timer_phase.u_flop`` to ``u_lane_align.u_word_timer.word_time_next[23]``
   * - hold, func, FF
     - +5.00 ps
     - ``u_lane_align.g_lane[6].u_front_end.symbols_3[85]`` to the ``wd_in[85]`` pin of ``u_lane_align.g_lane[6].u_coarse_deskew.u_ram``
   * - hold, shift, FF
     - +2.66 ps
     - the input ``pma_signal_ok[1]`` to ``u_lane_align.lane_signal_ok[1]``

The hold path in shift mode starts at a port, so its margin of 2.66 ps holds only while the top keeps ``pma_signal_ok`` to the minimum input delay of 0 in ``constraints/shift/ports.sdc``. Run F15 had passed every item too, with +3.29 ps of setup at SS and +0.94 ps of hold in shift mode at FF on the same input. Run F7 had failed three items of the check, each on one endpoint between two registers of the block (setup at SS by 0.09 ps, and hold at FF by 0.73 ps in both modes). In run F5 every item passed.

Exceptions at the top
---------------------

Of the exceptions in :doc:`exceptions`, the top carries those that reach the block's ports:

.. list-table::
   :header-rows: 1

   * - Row
     - Mode
     - What the top carries
   * - 1
     - func
     - ``lane_rst_n`` and ``aresetn`` have no clock. The block bounds its own part, from the pin to its synchronizers, by 1,882.353 ps. Give the chip's part a bound of its own and time no hold on them
   * - 10
     - func
     - ``scan_in`` and ``scan_out`` are bounded the same way, with no hold
   * - 11
     - func
     - ``scan_mode`` and ``scan_en`` are held at 0
   * - 13
     - shift
     - ``scan_mode`` and ``scan_en`` are held at 1
   * - 14
     - shift
     - ``fec_ck_half`` and ``link_ck_half`` carry ``scan_clk``, so define them as clocks generated from it

The model turns the reset bound into setup arcs (``lane_rst_n`` from ``ck_lane`` and ``aclk``, ``aresetn`` from ``aclk``) and gives ``scan_in`` none, and the model check leaves these ports out. Rows 2 to 9 and row 12 lie inside the block. The model already contains their effect, so the top needs them only when it times the block from its netlist and SPEF, and then it reads ``func/exceptions.sdc`` as it is. The multicycle pair from ``ck_lane`` to the forwarded clocks belongs to the model and is no exception of the block.

Resets
------

Both reset pins are active low. What each clears and leaves, how the domains enter and leave reset, and how an access ends across a reset are given in :doc:`interface` (Resets).

Assert both together at power-up, and keep ``ck_lane`` running while ``lane_rst_n`` is low, because the ck_half and ck_quarter domains leave reset only after the divider clear (:doc:`specification`, Clocks). Then program ``MAP`` and every port's ``SPACING``, and poll ``STATUS`` for ``link_up``.

A ``lane_rst_n`` pulse may be of any length, even shorter than a ck_lane cycle (:doc:`interface`, Lane reset). ``make reset-glitch`` sweeps 0.15 ns pulses over an aclk cycle at both ck_half phases. In F16's own checks, on the RTL of commit ``a23221f``, all 76 positions pass, as they did in runs F2, F4, F5, F7 and F15. The RTL of the freeze failed 32.

Scan
----

There are 16 chains, each within one clock domain, so no chain has a lockup latch. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. In shift mode (``scan_mode`` and ``scan_en`` high) every flop runs on ``scan_clk`` and the reset synchronizers, which are in no chain, are bypassed by the reset pins. ASAP7's scan flop has only an inverted output, so a chain's data arrives inverted when its length is odd.

A shift scrambles the divider's counter and every lane register, so leave shift mode through a reset: with ``ck_lane`` running, hold ``lane_rst_n`` low, lower ``scan_en`` and then ``scan_mode``, and release ``lane_rst_n`` no sooner than 16 ck_lane cycles later. Released while ``scan_mode`` is still high, the lane domain leaves reset through the bypass before the divider is cleared on a functional edge, and ``half_phase`` can then be out of step with ck_half. The bench does not run this sequence.

Before the first capture, hold ``lane_rst_n`` low for at least 32 ``scan_clk`` cycles in shift mode. The divider clear gates the enables of both divider clock gates, and it comes from reset-synchronizer flops that are in no chain, so no pattern can set them. These cycles give them defined values before a capture pulse passes the gates. The scan capture check holds ``lane_rst_n`` and ``aresetn`` low for 32 ``scan_clk`` cycles in shift mode before it loads its first pattern.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain in func mode
     - Length (flops)
     - Data at ``scan_out``
   * - 0 to 5
     - ck_half
     - 1,090 each
     - true
   * - 6
     - aclk
     - 99
     - inverted
   * - 7 to 13
     - ck_lane
     - 1,281 each
     - inverted
   * - 14
     - ck_lane
     - 1,282
     - true
   * - 15
     - ck_quarter
     - 148
     - true

The figures are F19's, and F16's and F15's were the same. ``make scan-shift`` traced the 16 chains on F19's final netlist and found every one of its 17,036 scan flops in a chain. It then shifted 1,538 cycles through all chains at once, and each chain's data arrived at ``scan_out`` after the traced length and with the traced polarity, so the check passed. The lengths and the polarity come from that trace. Each chain's domain comes from looking up its traced flops in the register list of the run's clock report (``reports/clock_arrivals_SS.txt``), and the flops of each chain are all of one domain. In F7 ``make scan-shift`` gave no figure, because it found no simulation model for the clock gate cell ``ICGx2_ASAP7_75t_SL`` on F7's netlist and stopped before it traced the chains. The chains are stitched again by clock leaf after the tree, so their lengths and order differ from run to run. F7's netlist of commit ``ee3f166`` had 15,944 scan flops in chains of up to 1,154, and F5 had chain 7 at 1,152 flops and chains 8 to 14 at 1,153. Connect each pair to your test controller. A shift of all chains at once takes 1,282 cycles.

``make scan-capture`` on F19's netlist (as on F16's) shifted four patterns of 1,282 cycles through the chains with a capture pulse after each, and passed. Each stuck divider gate enable changed the unload. With ck_half's enable stuck at 0 and at 1, 5,764 and 5,566 of the 68,144 unloaded bits differed, and with ck_quarter's, 140 and 134. With the gates' test enable on ``scan_mode`` it failed, as it must.

In shift mode hold is met at every corner in run F19 (signoff ``slack``), by +7.46 ps at SS, +11.32 ps at TT and +5.01 ps at FF. In F16 it was met by +3.46 ps, +11.14 ps and +2.66 ps, with the worst paths at SS and FF starting at the inputs ``axi_wdata[27]`` and ``pma_signal_ok[1]`` (see Port budgets); F19's worst paths were not read for these notes. F15 had met it by +4.52 ps, +8.82 ps and +0.94 ps. F7 had met it at SS (+22.7 ps) and TT (+15.7 ps) and missed it at FF by 0.73 ps on one endpoint between two registers. F5 had met it at every corner (worst +0.04 ps at FF), and F2 had missed it at FF by 40.8 ps on 174 endpoints.

Power
-----

``VDD`` and ``VSS`` are the only supply pins. Their straps are 1.6 um wide pairs every 5.4 um, horizontal on M8 and vertical on M9, and they stand for the chip's grid over the block, so connect the chip's bumps and grid to them. The block assumes the chip's bumps on every eighth strap of each rail, a 43.2 um grid, and was analysed fed at 31 points per rail. There is no strap over the keep-out. The 11 SRAM macros take their supply through their M4 pins from M5 straps every 2.16 um above them, stacked up to M8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the workload, TT (``power_mw``)
     - 127.7 mW. The rows of sign-off's instance table (``power/instances.tsv``) add up to 102.2 mW, and ``power_mw`` adds the 25.5 mW of the macros' allowance below to them
     - signoff ``power``, F19 (F16 and F15 127.2 mW, F7 and F5 125.4 mW, F2 123.5 mW)
   * - The macros' own rows of the instance table
     - 41.86 mW in all. Each of the 8 ``fakeram7_64x256`` takes 3.03 to 3.05 mW (24.31 mW together), the two ``fakeregfile_32x46`` take 5.85 and 5.86 mW and the ``fakeregfile_64x64`` 5.85 mW (17.56 mW for the 3 register files)
     - signoff ``power``, F16
   * - The macros' allowance, ``power.macro_mw`` in ``signoff/rx_lane_allocator.limits.toml``
     - 25.5 mW in all, added to each macro instance. That is 3.0 mW for each of the 8 ``fakeram7_64x256`` (24.0 mW) and 0.5 mW for each of the 3 register files (1.5 mW)
     - limits file
   * - The macros' power (``macro_power_mw``)
     - 67.37 mW, which is the macros' rows plus the 25.5 mW allowance
     - signoff ``power``, F19 (F16 67.36 mW)
   * - Static IR drop inside the block
     - 2.87% on ``VDD`` (20.1 mV, worst at ``u_context_store.u_lock_ram``) and 2.71% on ``VSS`` (19.0 mV, worst at ``u_context_store.u_skew_ram``), against 3% per rail
     - signoff ``ir``, F19 (F16 and F15 the same, F7 2.85% and 2.68%)

The drop of the chip's grid down to the block's straps adds to the block's own. With 3% per rail from the bumps, F19's figures leave 0.13% on ``VDD`` and 0.29% on ``VSS`` to the chip.

Latency
-------

The MAC's timestamp correction takes the latency as :doc:`interface` defines it (Alignment), which ends at the rising ``fec_ck_half`` edge at which the decoder captures the word. It is 12 ck_lane cycles when ck_half rises at the ``ck_lane`` edge that samples the last bit of the marker's first symbol, and 11 when it does not, whatever the skew, spacing and breakout (:doc:`specification`, Latency). In the bench's twelve runs on the RTL of commit ``2c1e917`` every measured marker gave 11 or 12. The bench's ``latency_cycles``, which counts to the edge that launches the word (:doc:`specification`, Latency), gives 10 in the ``workload`` run and 9 to 11 over the runs at commit ``27d3754``, whose data path is that of ``2c1e917``. The bench in F16's sign-off, on the RTL of commit ``a23221f``, gives the same figures (10 in ``workload``, 9 to 11 over the 11 runs that report one).

Estimates
---------

These figures are estimates, not measurements:

- Every timing figure that passes through a macro, at every corner, because the fakeram views have a typical corner only. Sign-off derates them by 10%, and the models at SS and FF take their typical timing unchanged.
- The macros' share of the power, for the same reason.
- The IR drop, which rests on the assumed bump grid and on the power of the typical macro views.
- The SPEF of all three corners, which come from one extraction rule set (the kit's ``rcx_patterns.rules``) and differ only in their header.
- The timing model's port timing, within the differences given above and without on-chip variation. The model is written in functional mode only.
