Interface
=========

This page gives everything that can be seen at the ports of ``rx_lane_allocator``: the pins, the data formats on the PMA and FEC buses, the register map behind AXI4-Lite, and the behaviour around resets and configuration changes. A testbench written from this page alone should be able to check the block.

Ports
-----

All times are in ck_lane cycles unless stated. Buses are little-endian: bit 0 is the least significant.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``ck_lane``
     - in
     - 
     - 1.0625 GHz lane clock from the SerDes quad PLL
   * - ``pma_data[799:0]``
     - in
     - ck_lane
     - 100 bits per lane and cycle, lane l on bits 100l+99 to 100l
   * - ``pma_signal_ok[7:0]``
     - in
     - ck_lane
     - The PMA has a signal on lane l. Low forces the lane's four FEC lanes back to hunt
   * - ``fec_ck_half``
     - out
     - 
     - ck_half forwarded to the FEC decoder
   * - ``fec_data[1599:0]``
     - out
     - fec_ck_half
     - 200 bits per output lane, output lane j on bits 200j+199 to 200j
   * - ``fec_valid[7:0]``
     - out
     - fec_ck_half
     - Output lane j carries aligned data of its port
   * - ``fec_port[23:0]``
     - out
     - fec_ck_half
     - Bits 3j+2 to 3j: first physical lane of the port that output lane j belongs to
   * - ``fec_marker[7:0]``
     - out
     - fec_ck_half
     - The word on output lane j is at the port's marker grid (see `FEC bus format`_)
   * - ``fec_marker_pos[23:0]``
     - out
     - fec_ck_half
     - Bits 3j+2 to 3j: symbol index t (0 to 4) of that first symbol, valid with ``fec_marker[j]``
   * - ``link_ck_half``
     - out
     - 
     - ck_half forwarded to the MAC's link status input
   * - ``link_up[7:0]``
     - out
     - link_ck_half
     - Port p is delivering aligned data (index p is the port's first lane)
   * - ``link_fault[7:0]``
     - out
     - link_ck_half
     - Port p has every FEC lane locked but cannot be aligned
   * - ``aclk``
     - in
     - 
     - 531.25 MHz AXI clock, asynchronous to ck_lane
   * - ``aresetn``
     - in
     - async
     - AXI reset, active low
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - aclk
     - AXI4-Lite slave: ``axi_awaddr[15:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[15:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``, ``axi_rready``
   * - ``lane_rst_n``
     - in
     - async
     - Reset of the ck_lane, ck_half and ck_quarter domains, active low
   * - ``scan_clk``
     - in
     - 
     - 200 MHz shift clock
   * - ``scan_mode``
     - in
     - static
     - Test mode: clock muxes select ``scan_clk``, reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - scan_clk
     - Shift enable of every scan flop and test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - Scan chains. In the RTL the outputs are tied low and the chains are stitched in the layout

``axi_awprot`` and ``axi_arprot`` are accepted and ignored. ``scan_mode`` and ``scan_en`` must be low in functional operation.

Lane format
-----------

Each physical lane is a serial stream sent first bit first. Bit ``100l + k`` of ``pma_data`` is bit k of lane l's cycle, and k = 0 is the earliest bit. The stream is a sequence of 10-bit symbols whose boundary can fall at any bit. The first bit received of a symbol is its bit 0.

Every physical lane carries four FEC lanes, interleaved symbol by symbol: consecutive symbols of the physical lane belong to FEC lanes A, B, C, D, A, B, and so on. The transmitter places the four FEC lanes numbered 4i, 4i+1, 4i+2 and 4i+3 of one port on one physical lane, in that cyclic order, starting with any of them. The block recovers which symbol belongs to which FEC lane from the markers.

Each FEC lane sends an alignment marker of five of its own symbols every S of its own symbols, where S is the port's marker spacing (register ``SPACING``). The five symbols are, in order:

.. list-table::
   :header-rows: 1

   * - Marker symbol
     - Value
   * - 0
     - ``10'h1C1``
   * - 1
     - ``10'h2B6``
   * - 2
     - ``10'h0F3``
   * - 3
     - ``10'h35A``
   * - 4
     - lane number n in bits 4 to 0, and its complement in bits 9 to 5

The lane number is the FEC lane's number within its port: 0 to 3 on a 100G port, 0 to 31 on an 800G port. All other symbols are payload and may hold any value. On the physical lane the five marker symbols stand four symbols apart, so one marker spans 17 physical symbols.

The FEC lanes of a port may arrive with different delays (skew). The block tolerates, for each port:

- skew between physical lanes up to 100 ns and at most 63 coarse words (118.6 ns, see below), and below half the marker period;
- skew between the four FEC lanes of one physical lane of up to ``FINE_DEPTH`` - 5 FEC-lane symbols beyond the interleaving itself (1 symbol at the chosen ``FINE_DEPTH`` of 6).

FEC bus format
--------------

Output lane j carries on ``fec_data[200j+199:200j]`` twenty symbols per ck_half cycle. Symbol position q = 4t + f (q = 0 to 19, bits 10q+9 to 10q) holds symbol t (t = 0 to 4, 0 earliest) of the port's FEC lane 4i + f, where i = j - b is the output lane's index within a port whose first lane is b. So a port of k physical lanes (k = 1, 2, 4 or 8, starting at a lane index that is a multiple of k) delivers its 4k FEC lanes in lane-number order on output lanes b to b + k - 1, whatever physical lanes and interleave slots they arrived on.

While ``fec_valid[j]`` is high:

- each FEC lane's symbols follow one another without gap, repeat or error from one word to the next;
- every FEC lane of the port has the first symbol of its marker in the same word and at the same t (the port is deskewed);
- ``fec_marker[j]`` is high, with t on ``fec_marker_pos[3j+2:3j]``, in exactly the words at which the port's locked contexts expect their markers, whatever those symbols hold, and low in every other word. A copy of the marker pattern in the payload raises no mark, and a corrupted or missing marker still gets its mark. Because the marker period in FEC-lane symbols need not be a multiple of five, t can change from one marker to the next.

``fec_valid[j]``, ``fec_marker[j]`` and ``fec_marker_pos`` are low while a lane domain is in reset. ``fec_data`` has no defined value while ``fec_valid[j]`` is low. ``fec_port`` follows the map register whether or not the lane is valid, and changes at the ck_half edge at which a ``MAP`` write is performed.

Alignment
---------

A FEC lane context is held for each physical lane l and interleave slot s (context 4l + s). A word of a lane is the 20 symbols, taken at the lane's bit offset, whose last bit is on ``pma_data`` in a pin cycle sampled at a ck_lane edge at which ck_half rises or in the cycle after it. Slot s holds the word's symbols s, s + 4, ..., s + 16, counted from 0. A context goes through three states:

.. list-table::
   :header-rows: 1

   * - State
     - Leaves on
   * - hunt
     - a marker on the context: stores its time and lane number, goes to verify
   * - verify
     - the next marker exactly one spacing later with the same lane number (twice in a row): goes to lock. Any other marker restarts verify from it. A missed marker returns to hunt
   * - lock
     - four bad markers in a row return to hunt. A bad marker is a marker at another time or with another lane number, or no marker by the expected time plus 120 FEC-lane symbols (48 ck_lane cycles)

A marker exactly at the expected time with the expected lane number is good and clears the bad count. Times are counted in FEC-lane symbols (a quarter of a physical-lane symbol rate), so any spacing S is tracked exactly.

Whatever the candidate load, ``BAD_MARKERS`` counts a missed marker at most 430 ck_lane cycles after the edge at which its expected first symbol would have been on ``pma_data`` when S is 720 or more, and at most 1,290 cycles after it at any spacing.

While none of a lane's contexts is in verify or lock, the lane steps its bit offset by one after 4S + 640 to 4S + 680 physical-lane symbols without a marker, where S is the lane's spacing.

A port is aligned when every context of its lanes is locked, the lane numbers are 0 to 4k - 1 each exactly once, and each physical lane carries the four numbers of one group 4i to 4i + 3 in cyclic order. The block then delays every FEC lane so that it lines up with the port's latest FEC lane: whole words of two ck_lane cycles (five FEC-lane symbols) in the coarse deskew memory of the physical lane, and 0 to ``FINE_DEPTH`` symbols in the FEC lane's own delay line. Once the delays are applied and the pipeline holds only aligned data, ``fec_valid`` rises on the port's output lanes and ``link_up`` on its first lane in the same cycle.

``link_fault`` of the port is set instead when every context is locked but the lane numbers are incomplete, repeated or not grouped as above, or when a coarse delay beyond 63 words or a fine delay beyond ``FINE_DEPTH`` would be needed. It clears when a context of the port leaves lock, and the port is evaluated again once all are locked.

A port stops delivering (``fec_valid`` and ``link_up`` fall in the same cycle) when any of its contexts leaves lock, when ``pma_signal_ok`` of one of its lanes is low, or when the port is moved. It then waits for lock and is aligned afresh. The port stops at most 4 ck_lane cycles after the ck_lane edge that samples ``pma_signal_ok`` low. When a context leaves lock through bad markers, the port stops at most 61 ck_lane cycles after the grace of the last bad marker ends. The grace ends 48 ck_lane cycles after the edge that would sample the last bit of that marker's first symbol at its expected time. The 61 cycles hold while the lanes carry markers at spacings of 300 or more and no others. Under any candidate load a port whose context misses four markers in a row stops within the bounds given above for ``BAD_MARKERS``, counted from the fourth missed marker.

The latency of a port is counted for its latest FEC lane (no coarse or fine delay), from the ck_lane edge that samples the last bit of a marker's first symbol on ``pma_data`` to the rising ``fec_ck_half`` edge at which the decoder captures the word that holds that symbol. It is at most 16 ck_lane cycles. The RTL's figure is given in :doc:`specification` (Latency).

A context locks with its third marker. With markers on every FEC lane of a port at its lane's present bit offset, the port comes up within these bounds, in ck_lane cycles, where S is the port's spacing (one marker period is 0.4S cycles), k the number of lanes of the port and C the sum of their coarse delays in words (``DESKEW`` bits 5 to 0):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - At most
   * - Contexts released to hunt
     - ``LOCKED`` bit of each context
     - 1.2S + 70
   * - ``LOCKED`` showing the port's last context
     - ``fec_valid`` and ``link_up`` of the port
     - 2(41k + C + 24), so at most 2(104k + 24)

Contexts are released to hunt when the ck_lane domain leaves reset, 4 ck_lane cycles after the response to a ``MAP`` write that moves their lane, and 2 cycles after ``pma_signal_ok`` of their lane rises. A marker whose first symbol is on ``pma_data`` 4 ck_lane cycles or more after a release is taken, unless its candidate is dropped. An earlier one, or a candidate queued before the release, may or may not be. The port manager evaluates one port at a time, so a port that becomes ready while another is evaluated also waits for that evaluation. After ``lane_rst_n`` a lane's bit offset starts at 0. Offset b takes the symbols that start at bit (b + 1) mod 10 of the lane's 100 bits, and each step adds one, so symbols that start at bit 0 need 9 steps. A lane that needs b offset steps adds b(0.4S + 68) cycles to the first bound. Moves and a low ``pma_signal_ok`` keep the offset. Counter clears leave lock state alone.

Breakout map and port moves
---------------------------

The ``MAP`` register splits the eight lanes into ports on aligned groups. A port move is any write that changes the port of some lanes. Lanes whose port (first lane and size) changes are moved: their output lanes' ``fec_valid`` falls within two ck_half cycles of the write's response, their contexts are forced back to hunt, and the new ports come up as above. Lanes whose port does not change keep their settings, and their output lanes keep ``fec_valid`` high with no symbol lost, repeated or changed. A write that leaves every lane's port as it is changes nothing. So does a write for every port that it does not move, including a port whose alignment is in progress: its evaluation goes on. A map write during a move applies at once: lanes that the new value moves again restart.

Registers
---------

The registers are 32 bits wide, at word addresses (``addr[1:0]`` are ignored) in the ck_half domain. Unlisted bits read 0 and ignore writes. Access types: RW read and write, RO read only, RC a counter that any write clears, whatever its strobes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Type
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x524C4131
     - Block identifier
   * - 0x0004
     - ``SCRATCH``
     - RW
     - 0
     - Bits 31 to 0 free for software
   * - 0x0008
     - ``MAP``
     - RW
     - 0
     - Bit 0: split 0-7 into 0-3 and 4-7. Bits 2 to 1: split 0-3 and 4-7 into pairs. Bits 6 to 3: split pairs 0-1, 2-3, 4-5 and 6-7 into single lanes
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - Bits 7 to 0 ``link_up``, bits 15 to 8 ``link_fault``, bits 23 to 16 ``pma_signal_ok`` as sampled
   * - 0x0010
     - ``LOCKED``
     - RO
     - 0
     - Bit 4l+s: context 4l+s is locked
   * - 0x0020 + 4p
     - ``SPACING[p]``
     - RW
     - 278528
     - Bits 19 to 0: marker spacing S in FEC-lane symbols of a port whose first lane is p (p = 0 to 7). Lanes use the entry of their port's first lane
   * - 0x0040 + 4l
     - ``LANE_NUMBER[l]``
     - RO
     - 0
     - Bits 5s+4 to 5s: lane number of context 4l+s, as last locked (see below)
   * - 0x0060 + 4l
     - ``DESKEW[l]``
     - RO
     - 0
     - Bits 5 to 0 coarse delay in words, bits 7 to 6 rotation (slot of lane number 4i), bits 4s+11 to 4s+8 fine delay of slot s, as applied. Words and slots are defined under Alignment
   * - 0x0080
     - ``CANDIDATE_DROPS``
     - RC
     - 0
     - Bits 15 to 0: marker candidates dropped because the slot's candidate was still pending or the engine's queue region was full. Each front end holds one pending candidate per interleave slot, one candidate per ck_lane cycle enters the queue, the queue holds 16 candidates per lock engine, and each of the four engines (engine e serves lanes 2e and 2e+1) takes one candidate per ck_quarter cycle, but none in the cycle after eight in a row
   * - 0x00A0 + 4l
     - ``BAD_MARKERS[l]``
     - RC
     - 0
     - Bits 15 to 0: bad markers of lane l's contexts in verify or lock
   * - 0x00C0 + 4l
     - ``LOCK_LOSSES[l]``
     - RC
     - 0
     - Bits 15 to 0: transitions from lock to hunt of lane l's contexts caused by bad markers

``MAP`` rejects a value that splits a group whose parent group is not split (bit 1 or 2 set with bit 0 clear, bit 3 or 4 set with bit 1 clear, bit 5 or 6 with bit 2 clear): the write returns SLVERR and the map is unchanged. So 0x00 is 1x800G, 0x01 is 2x400G, 0x07 is 4x200G, 0x7F is 8x100G, and 0x0B is a mix of 100G, 100G, 200G and 400G.

``SPACING[p]`` rejects values below 160 with SLVERR and is then unchanged. 160 FEC-lane symbols (64 ck_lane cycles) is the shortest spacing at which a burst of 32 candidates drains before the next. A run with skew near 100 ns needs at least 640 (256 cycles), because the marker phase is unambiguous only for skew below half the spacing.

A ``SPACING`` write reaches the lanes of its port within 8 ck_half cycles after it is performed, which is before its response plus 16 ck_lane cycles. A context in verify or lock keeps the expected time that it already holds, so its next marker is still expected one old spacing after the last. Each later expected time adds the spacing in force when the lock engine handles the marker before it or counts that marker as missed. That is the old spacing for a marker on the pins more than 55 ck_lane cycles before the slave accepts the write while the lanes carry markers and no others, or more than 123 cycles before it under any candidate load, the new one for a marker on the pins 16 ck_lane cycles or more after the write's response, and either in between. The 68 cycles between the two points are the longest extra wait of a candidate behind a full queue region (the specification, Missed-marker grace). A marker that is counted as missed takes the spacing in force when it is counted, within the bounds given for ``BAD_MARKERS``. The write itself leaves ``fec_valid`` alone. A port whose markers do not follow the new spacing loses lock through bad markers and drops like any other. Every accepted ``SPACING`` write restarts the evaluation of a port whose alignment is in progress, whichever entry it writes. A refused write changes nothing and restarts no evaluation.

A marker candidate waits in its front end at most 33 ck_lane cycles. By then the queue has taken it or, when its engine's region already holds 16 candidates, dropped it. ``CANDIDATE_DROPS`` counts a candidate as it is dropped: at once when the slot's pending candidate is still there (the new candidate is dropped and the pending one stays), or when the queue refuses it. A drop reaches the counter within 3 ck_half cycles.

A read of ``LOCKED`` returns the lock state of the contexts after the ck_lane edge 3 cycles before the ck_half edge at which the read is performed, and bits 23 to 16 of ``STATUS`` return ``pma_signal_ok`` as that ck_lane edge sampled it. Bits 15 to 0 of ``STATUS`` return ``link_up`` and ``link_fault`` as the pins carry them in the cycle of the read.

A ``LANE_NUMBER`` field takes the context's lane number in the ck_lane cycle in which the context enters lock, up to one ck_half cycle before ``LOCKED`` shows the bit, so a read after ``LOCKED`` has shown the lock returns the number. The field keeps that number while the context is out of lock, whatever took it out (bad markers, a low ``pma_signal_ok``, a port move), until the context locks again. Markers taken in hunt and verify do not change it. After ``lane_rst_n`` it reads 0 until the first lock.

The counters saturate at 0xFFFF. Events in one ck_half cycle from all sources are added together. A write to a counter clears it: the counter then holds the events of that same cycle, and a read returns the value before that cycle's events.

Write strobes apply per byte. ``MAP`` and ``SPACING`` are checked after the strobes are merged.

Accesses
--------

The slave takes one access at a time. It raises ``axi_awready`` and ``axi_wready`` together, in one cycle, once both ``axi_awvalid`` and ``axi_wvalid`` are high. When the slave starts an access while a write, with both its valids high, and a read are waiting, it takes the write, whichever was raised first. Each access returns one response: OKAY (0) or SLVERR (2). An unmapped address, a write to an RO register, and a rejected value return SLVERR, with read data 0 for a read. Two writes to one register take effect in the order of their responses.

An access is performed at one ck_half edge, at which a write takes effect and a read takes its data. Where it meets other activity on the same register or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - A counter read in a cycle with events
     - The read returns the count before that cycle's events, and the events are counted
   * - A counter write in a cycle with events
     - The counter holds that cycle's events afterwards
   * - A read of ``LOCKED``, ``STATUS``, ``LANE_NUMBER`` or ``DESKEW`` while it changes
     - The value in the cycle of the read. An evaluation sets the ``DESKEW`` fields one after another, so a read during it can mix old and new fields
   * - A ``MAP`` write during a move
     - Applies at once, and lanes that it moves again restart
   * - A ``MAP`` write during the evaluation of a port that it does not move
     - The evaluation goes on
   * - A ``SPACING`` write while contexts verify or lock, or while a port is evaluated
     - As given under Registers: the spacing changes between markers, and the evaluation restarts
   * - A read and a write both waiting when the slave starts an access
     - The write is taken first, as given above
   * - A second access raised before the first one's response
     - Its ready stays low until the first response's handshake, and it is accepted 2 aclk cycles after it at the earliest
   * - A candidate offered while its slot's candidate is pending
     - The new candidate is dropped and counted
   * - ``lane_rst_n`` during any of these
     - The lane domains clear everything listed under Resets, a move or evaluation included, and an access ends as given there
   * - ``aresetn`` during any of these
     - Map, spacing, counters, moves and evaluations go on. An access ends as given under Resets

Which of two ports that become ready together is evaluated first depends on where the port manager's scan stands, and is free. Every other order above is fixed.

Resets
------

Both reset pins assert asynchronously and release synchronously, through the synchronizers given in :doc:`specification` (Resets and modes). The ck_lane and aclk domains and the bridge's ck_half half therefore enter reset at the second or third rising edge of their clock after the pin falls. The ck_half and ck_quarter domains of the lane reset enter it at their first rising edge after the ck_lane domain has.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
   * - ``lane_rst_n``
     - The ck_lane, ck_half and ck_quarter domains: contexts, map, spacing, counters, deskew settings, outputs. The ck_half half of the AXI bridge
     - The divider keeps running. The aclk side of the slave
   * - ``aresetn``
     - The aclk side of the slave, and the ck_half half of the bridge
     - Map, spacing, counters, lock state and traffic

The lane domains start in hunt with the map at 1x800G.

Lane reset
~~~~~~~~~~

A ``lane_rst_n`` pulse of any length, including one shorter than a ck_lane cycle, gives the ck_lane, ck_half and ck_quarter domains and the slave's copy of the lane reset exactly one reset episode each. The episodes end in that order:

.. list-table::
   :header-rows: 1

   * - Domain
     - Leaves reset at most
   * - ck_lane
     - 5 ck_lane cycles after ``lane_rst_n`` rises, or 19 ck_lane cycles after it falls, whichever is later
   * - ck_half
     - 4 ck_lane cycles after ck_lane
   * - ck_quarter
     - 4 ck_lane cycles after ck_lane
   * - Slave (aclk)
     - 5 aclk cycles after ck_quarter

The design sets no minimum pulse width. The ASAP7 flops give none for their reset pin either, so a pulse only has to reach the reset pins of the synchronizer flops. The ck_lane reset is held for at least 16 ck_lane cycles after the pin falls (``LANE_RESET_STRETCH`` of ``clock_reset``), however short the pulse, so that the ck_half and ck_quarter logic applies its reset at three or more of its own edges before the ck_lane domain leaves reset. A longer pulse releases as it would without the stretch. The divided clocks keep running through the reset, and both divided domains leave reset at their first edge after the divider clear (see Divider), 4 ck_lane cycles after the ck_lane domain.

From the slave's view of the reset until it ends, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low. An access with its valids up is accepted at most 18 aclk cycles after ``lane_rst_n`` rises, and every access raised after ``lane_rst_n`` rises is served with OKAY. An access that the slave has accepted when the pin falls ends as follows:

.. list-table::
   :header-rows: 1

   * - Accepted
     - Outcome
   * - Before ``lane_rst_n`` falls, and performed by the ck_half side two aclk cycles or more before it falls
     - OKAY. The lane reset then clears what the access did
   * - Before ``lane_rst_n`` falls, and performed by the ck_half side less than two aclk cycles before it falls
     - OKAY, or SLVERR with read data 0. The lane reset then clears what the access did
   * - Before ``lane_rst_n`` falls, not yet performed
     - SLVERR, read data 0
   * - One aclk cycle or more after ``lane_rst_n`` falls, which the two-cycle lag allows
     - Held through the reset, performed after it, OKAY
   * - Within one aclk cycle after ``lane_rst_n`` falls
     - Either of the rows above

AXI reset
~~~~~~~~~

While the slave's copy of ``aresetn`` is asserted, ``axi_bvalid``, ``axi_rvalid`` and every ready are low. The copy ends 4 to 5 aclk cycles after ``aresetn`` rises. An access that the slave has accepted when its copy asserts is discarded: it either took effect completely or not at all, and no response is returned for it after release.

``aresetn`` must be low across at least one rising aclk edge, as AXI requires of its reset. When the master raises its valids at or after the first rising aclk edge after ``aresetn`` rises, the first access is served with OKAY and is accepted at most 11 aclk cycles after ``aresetn`` rises.

Divider
~~~~~~~

The divider that makes ck_half and ck_quarter runs through reset. When it is cleared, and when the first ck_half and ck_quarter edges follow the clear, is given in :doc:`specification` (Clocks). Every rising ck_half and ck_quarter edge is a rising ck_lane edge, and every rising ck_quarter edge is also a ck_half edge.
