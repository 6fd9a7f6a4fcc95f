Units and their boundaries
==========================

The RTL top ``rx_lane_allocator`` instantiates three subsystems. ``clock_reset`` makes the clocks, the resets and the phase enables. ``lane_align`` holds everything that works per physical lane on ck_lane and ck_quarter: the front ends, the candidate path, the lock engines with their context memories, and the coarse deskew memories. ``port_align`` holds everything on ck_half and aclk: fine deskew and rotation, the crossbar and output registers, the port manager with its registers and counters, and the AXI4-Lite slave with its bridge. Only the signals below cross between them.

Clocks and phase enables
------------------------

The divider is a two-bit counter ``phase`` on ck_lane. In the ck_lane cycle after the edge at which ``phase`` became 0 or 2, ck_half is high, and ck_quarter is high after the edges at which it became 0 or 1. So ck_half rises at the edges where ``phase`` becomes 0 and 2, and ck_quarter at the edge where it becomes 0, which is also a ck_half edge.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Clock
     - Meaning
   * - ``quarter_phase[1:0]``
     - ck_lane
     - Equals ``phase``: 0 in the first ck_lane cycle of a ck_quarter period
   * - ``half_phase``
     - ck_lane
     - High when ``phase`` is 0 or 2, that is in the first ck_lane cycle of a ck_half period. A register loaded with ``half_phase`` changes at the edge in the middle of a ck_half period and is stable around every ck_half edge
   * - ``phase_next_odd``
     - ck_lane
     - The low bit of the next ``phase``, from which ``half_phase`` is registered. ``lane_align`` registers ten local copies of ``half_phase`` from it, for the word timer, the candidate path and each lane's front end and coarse deskew, so that no single register drives the 526 loads of the lane side. Each copy is an instantiated flop (``rtl/phase_copy.sv``), which synthesis does not merge, and an assertion checks that every copy equals ``half_phase``

Every register that crosses from ck_lane into ck_half or ck_quarter is loaded only with its phase enable, and an assertion in the RTL checks it. The timing exceptions name these enables.

Reset outputs of ``clock_reset`` are active high and synchronous to their domain: ``lane_reset`` (ck_lane), ``half_reset`` (ck_half), ``quarter_reset`` (ck_quarter), ``axi_reset`` (aclk, from ``aresetn`` only), ``bridge_reset`` (ck_half, from either pin), and ``lane_reset_axi`` (aclk, high while the lane domains are in reset).

Each synchronizer also gives a release flag, which clears with its pin and sets as its reset releases. The next domain's synchronizer takes that flag as its release input: ck_half and ck_quarter take the ck_lane flag, and ``lane_reset_axi`` takes the ck_quarter flag, because ck_quarter releases after ck_half. So a pulse of any length reaches every domain as one reset episode, and the episodes end in the order ck_lane, ck_half, ck_quarter, aclk. The ck_lane flag is the one register that crosses into ck_half and ck_quarter without a phase enable. It sets at an edge where both divided clocks rise, and their synchronizers take it at that edge or their next, which moves their release by one of their cycles at most.

lane_align to port_align
------------------------

All of these are ck_lane registers. Those marked *phase* are loaded only when ``half_phase`` is high.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Signal
     - Load
     - Meaning
   * - ``deskew_data[1599:0]``
     - phase
     - Lane l on bits 200l+199 to 200l: one word of 20 symbols, read from lane l's coarse deskew memory. Symbol q on bits 10q+9 to 10q, q = 0 earliest. Symbol q belongs to interleave slot q mod 4, that is to context 4l + (q mod 4). Consecutive loads are consecutive words of the lane, delayed by ``lane_coarse_delay[l]`` words
   * - ``deskew_mark[159:0]``
     - phase
     - Lane l on bits 20l+19 to 20l: bit q is set when symbol q of the word in ``deskew_data`` is the first symbol of a marker on the lane's marker grid. The grid is that of the lane's context with a lane number 4i, while it is locked, so only bits of that context's slot are set. A marker pattern in the payload sets no bit, and a corrupted or missing marker on the grid still sets its bit
   * - ``ctx_locked[31:0]``
     - 
     - Context c is in lock
   * - ``ctx_lane_number[159:0]``
     - 
     - Bits 5c+4 to 5c: the lane number with which context c last entered lock, 0 after reset. It changes in the same cycle as ``ctx_locked`` rises
   * - ``ctx_marker_time[767:0]``
     - 
     - Bits 24c+23 to 24c: time u of the next marker that context c expects, in FEC-lane symbols, modulo 2^24. Every write-back that leaves the context in lock posts it, after an accepted, a missed or a bad marker, and it keeps its value while the context is out of lock. u = 5w + t, where w counts the words written into every lane's deskew memory (one count shared by all lanes) and the marker's first symbol is symbol q = 4t + s of that word
   * - ``lane_signal_ok[7:0]``
     - 
     - ``pma_signal_ok`` registered
   * - ``candidate_drop_count[6:0]``
     - phase
     - Candidates dropped in the two ck_lane cycles before the load
   * - ``bad_marker_count[15:0]``
     - phase
     - Lane l on bits 2l+1 to 2l: bad markers of lane l's contexts in the same window
   * - ``lock_loss_count[15:0]``
     - phase
     - Lane l on bits 2l+1 to 2l: lock-to-hunt transitions of lane l's contexts in the same window

Because all lanes share one word count, two FEC lanes whose markers have equal u reach the output aligned. The posted u of two locked contexts of a port differ by their skew plus a whole number of marker periods (see :doc:`specification`), so the port manager folds each difference by up to four spacings. It delays FEC lane x by D = U - u(x) symbols, where U is the latest u of the port, as ``5 * lane_coarse_delay + fine delay``.

port_align to lane_align
------------------------

All are ck_half registers.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Meaning
   * - ``lane_coarse_delay[47:0]``
     - Lane l on bits 6l+5 to 6l: read address is the write address minus this, in words
   * - ``lane_spacing[159:0]``
     - Lane l on bits 20l+19 to 20l: marker spacing S of the lane's port, in FEC-lane symbols
   * - ``lane_relock[7:0]``
     - While high, lane l's four contexts are held in hunt, and ``ctx_locked`` of the lane's contexts falls at the next ck_lane edge. On a port move the port manager raises it and holds it until it has seen all four ``ctx_locked`` bits of the lane low, and only then evaluates the lane again

Latency budget
--------------

From the ck_lane edge that samples the last bit of a symbol on ``pma_data`` to the edge at which it is in ``deskew_data`` with a coarse delay of 0, ``lane_align`` takes at most 8 ck_lane cycles. From that load to the ``fec_data`` output register, with a fine delay of 0, ``port_align`` takes at most 3 ck_half cycles. The decoder captures the word one ck_half cycle later, so the latency of :doc:`interface` is at most 16 ck_lane cycles.

Rules from model checking
-------------------------

The models in :doc:`model_checking` forced these rules on both subsystems.

- A relock cancels any settle wait of the lane, and ``fec_valid`` of a moved lane falls before its relock reaches ``lane_align``.
- The lock engine forces hunt on the context macro's read data only. Forwarded data is taken as valid.
- The working registers and the write-back register carry a kill bit, set when the update's lane is cleared (``pma_signal_ok`` low, ``lane_relock`` high or reset) in any cycle from the read slot to the write slot. A killed update writes nothing, is not forwarded and posts no result. A clear wins over a write-back in the same cycle.
