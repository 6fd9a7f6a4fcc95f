Timing exceptions
=================

Every exception of the constraints is listed here with its mode and the structure that justifies it. The constraints carry the same reason in a comment above each command. The functional set is in ``constraints/func/`` and the shift set in ``constraints/shift/``. No exception is shared between the modes.

Functional mode
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 24 16 34

   * - No.
     - Command
     - From and to
     - Proof
     - Reason
   * - 1
     - ``set_max_delay 1882.353 -ignore_clock_latency`` with ``set_false_path -hold``
     - ports ``lane_rst_n`` and ``aresetn``
     - structure
     - Each pin clears two-stage synchronizers asynchronously, which release through two more stages (``lane_rst_n`` in ck_lane and aclk, ``aresetn`` in aclk and ck_half). In the ck_half and ck_quarter domains ``lane_rst_n`` reaches only the asynchronous clear of the release flags, whose inputs the same pin has already cleared, so the flags are low when it releases. No clock edge applies. The bound keeps the pin-to-flop delay within one ck_half period
   * - 2
     - the same pair
     - ``u_axi_slave`` request toggle and held access registers to ck_half
     - structure
     - The toggle passes a two-flop synchronizer in ck_half, and the slave holds the access registers until the acknowledge returns
   * - 3
     - the same pair
     - ``u_axi_bridge_half`` acknowledge, ready, held response, and the released lane reset, to aclk
     - structure
     - The flags and the reset pass two-flop synchronizers in aclk, and the response stays unchanged until the next access
   * - 4
     - ``set_multicycle_path 1 -hold -start``, hold only
     - deskew read registers (``deskew_data``, ``deskew_mark``) and the event counts, to ck_half
     - assertions in ``coarse_deskew`` and ``lane_align``
     - ``half_phase`` loads these ck_lane registers at the edge in the middle of a ck_half period, so they never change at a ck_half edge. The hold check moves off the coincident edge. Setup keeps one ck_lane cycle, which is all the time the silicon has
   * - 5
     - ``set_multicycle_path 3 -setup -start`` and ``2 -hold -start``
     - dispatch registers of engines 0 and 1, to ck_quarter
     - assertion in ``candidate_path``
     - Loaded when ``quarter_phase`` is 0, three ck_lane cycles before the ck_quarter edge that takes them
   * - 6
     - ``set_multicycle_path 2 -setup -start`` and ``1 -hold -start``
     - dispatch register of engine 2, to ck_quarter
     - assertion in ``candidate_path``
     - Loaded when ``quarter_phase`` is 1, two cycles before the ck_quarter edge
   * - 7
     - ``set_multicycle_path e+1 -setup -end`` and ``e -hold -end``, engines 1 to 3
     - ck_quarter candidate and sweep registers to the ck_lane working registers
     - assertion in ``lock_engine``
     - Engine e copies its candidate when ``quarter_phase`` equals e, e + 1 ck_lane cycles after the ck_quarter edge
   * - 8
     - ``set_multicycle_path 3 -setup`` and ``2 -hold``
     - working registers to the write-back registers, within ck_lane
     - assertions in ``lock_engine``
     - The working registers load in the engine's read slot and the write-back registers three ck_lane cycles later in its write-back slot, both named by ``quarter_phase``
   * - 9
     - ``set_multicycle_path 2 -setup`` and ``1 -hold``
     - captured context words to the write-back registers, within ck_lane
     - assertions in ``lock_engine``
     - The context words are captured one slot after the read, two cycles before the write-back
   * - 10
     - ``set_max_delay 1882.353 -ignore_clock_latency`` with ``set_false_path -hold``
     - from ``scan_in[*]``, to ``scan_out[*]``
     - case analysis
     - ``scan_en`` is held low, so no flop takes its scan input and the chain outputs are read only in shift mode. The chains reach flops of every domain, so the ports are bounded like asynchronous pins rather than cut
   * - 11
     - ``set_case_analysis 0``
     - ``scan_mode``, ``scan_en``
     - mode definition
     - Both clock muxes select their functional clock, the reset synchronizers are used, every scan flop takes its D input, and the divider gates follow the phase counter's enables
   * - 12
     - ``create_generated_clock -edges`` on inner pins
     - ck_half (``-edges {1 2 5}``) and ck_quarter (``-edges {1 2 9}``) at the outputs of the divider gates
     - structure
     - The divider gates are kit clock gates with fixed names on the lane mux output. Each passes one ck_lane pulse in every two or four, so the divided clocks rise with ck_lane and are high for half a ck_lane period. The rising edges are those of a divide-by-two and divide-by-four, so every setup and hold relation between the domains, and every multicycle path above, is the same as with release 1.0's divider flops

Shift mode
----------

.. list-table::
   :header-rows: 1
   :widths: 4 22 24 16 34

   * - No.
     - Command
     - From and to
     - Proof
     - Reason
   * - 13
     - ``set_case_analysis 1``
     - ``scan_mode``, ``scan_en``
     - mode definition
     - Both clock muxes select ``scan_clk``, the reset pins bypass their synchronizers, and every clock gate, the divider gates among them, passes the clock
   * - 14
     - ``create_generated_clock`` on the ports
     - ``fec_ck_half``, ``link_ck_half``
     - structure
     - The ck_half divider gate passes ``scan_clk`` in shift mode, so both forwarded ports carry it. Defining them as clocks keeps them out of the data paths

The multicycle paths inside one clock (rows 8 and 9) and between ratio domains (rows 4 to 7) are backed by assertions in the RTL, which every bench run evaluates. ``signoff --early`` reports them as not proved by the tool, as expected.
