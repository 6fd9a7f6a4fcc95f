Receive lane allocator
======================

The receive lane allocator sits between the digital PMA of a SerDes quad and the RS(544,514) FEC decoder of one 800G NIC port. Eight physical lanes arrive at 106.25 Gb/s, each as 100 bits per ck_lane cycle, and each carries four FEC lanes interleaved symbol by symbol in 10-bit symbols. The block finds the alignment marker of each of the 32 FEC lanes, removes the skew between the lanes of every port, puts each port's FEC lanes in order, and hands the decoder 1,600 bits per ck_half cycle. The breakout map groups the eight lanes into ports of one, two, four or eight lanes on aligned groups, from 1x800G to 8x100G.

The block is hardened flat as one level, ``rx_lane_allocator``, in ASAP7 at 1.0625 GHz. It holds about 52,000 cells and 11 SRAM macros. What is visible at its ports and registers is specified in :doc:`interface`; this page describes how the block is built, and :doc:`units` gives the signals between its three subsystems.

Data path
---------

Data flows from the south edge to the north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Unit
     - Count
     - Clock
     - Contents
   * - Lane front end
     - 8
     - ck_lane
     - Input register, 10:1 bit-offset shifter over a 109-bit window, marker compare at all ten symbol positions, gather of two cycles into a 200-bit word, hunt timer
   * - Coarse deskew
     - 8
     - ck_lane
     - One 64x256 single-port macro per lane, write and read pointers, read register
   * - Candidate path
     - 1
     - ck_lane
     - One pending candidate per FEC-lane slot, round-robin arbiter, 64x64 queue in four regions, dispatch
   * - Lock engines
     - 4
     - ck_quarter
     - Marker spacing and lane-number check, lock state, marker time. Contexts in two 32x46 macros, posted results and marker grid, all on ck_lane
   * - Fine deskew and rotation
     - 8
     - ck_half
     - Per FEC lane a delay line of ``FINE_DEPTH`` symbols, per lane a rotation of its four FEC lanes
   * - Crossbar
     - 1
     - ck_half
     - 8x8 of 200-bit lanes, bit-sliced, into the output registers
   * - Port manager
     - 1
     - ck_half
     - Breakout map, deskew computation, port moves, counters, link status, registers
   * - AXI slave and bridge
     - 1
     - aclk, ck_half
     - AXI4-Lite slave and a request and acknowledge handshake into ck_half

Front end
~~~~~~~~~

Each cycle the lane's 100 new bits and the last 9 bits of the previous cycle form a 109-bit window, and the shifter takes 100 bits from it at the lane's bit offset. A marker of one FEC lane is five of its symbols, which stand four symbols apart on the physical lane and so span 17 symbols and up to three cycles. The compare therefore keeps three cycles of shifted data and tests every symbol position of the oldest cycle as a marker start. A match posts a candidate with the lane, the interleave slot, the marker time and the lane-number symbol. Two cycles make one word of 20 symbols, which is written into the lane's deskew macro together with one mark bit per symbol from the marker grid (see `Marker grid`_). The word is taken from the oldest cycle of the compare window, so a marker's candidate is known when its word is written and takes that word's time, and no extra data register is needed.

While none of a lane's contexts is in verify or lock, a hunt timer steps the lane's bit offset after one marker period and a margin of 640 symbols with no candidate. Ten steps try every offset, so a lane finds its symbol boundary within ten marker periods.

Coarse deskew
~~~~~~~~~~~~~

Writes and reads of the single-port macro alternate on ck_lane. The write address counts words, and the read address is the write address less the lane's coarse delay. Delays of 0 to 63 words cover 126 ck_lane cycles, which is 118.6 ns against the 100 ns required. The read data is registered at once on ck_lane, in the cycle that ``half_phase`` marks as the middle of a ck_half period, so that it is stable around every ck_half edge.

Lock engines and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 32 contexts has a lock word (state, verify and bad counts, lane number) in one 32x46 macro and a time word (expected marker time) in the other, at the same address. The two words use 34 of the 92 bits, and the rest are spare. Engine e serves physical lanes 2e and 2e+1, so all candidates of one lane go to one engine. Each engine takes one candidate per ck_quarter cycle.

The context macros cannot serve four engines at ck_quarter, so they run on ck_lane in four slots per ck_quarter cycle, counted by ``quarter_phase``. In its read slot an engine reads both macros and copies its candidate into ck_lane working registers. The update runs over the next three ck_lane cycles, and the result is written back in the same slot of the next ck_quarter cycle, together with the posted results into ck_lane holding registers. A candidate that arrives on the next ck_quarter edge therefore cannot disturb the update, and the engine forwards its own last write when the next read hits the same context. Every write-back posts the lock state. A write-back that leaves the context in lock, after an accepted, a missed or a bad marker, also posts the lane number and the next expected marker time, so the posted times of a port's contexts stay on its marker grid. Write-backs in hunt and verify post neither, and both keep the values of the last lock.

The macros are not reset. 32 context-valid flops, cleared by the lane reset, by a low ``pma_signal_ok`` and by a port move, send a context back to hunt when it is read. In a slot without a candidate an engine sweeps its contexts in turn, and an expected marker time that has passed by more than the grace counts as a missed marker. Such a slot comes at least once in nine ck_quarter cycles, whatever the load (see Candidate queue). The grace is larger than the age that a candidate can have while it is still on its way to its engine, so a marker that is still queued is never counted as missed (see Sizes and margins).

Candidate queue
~~~~~~~~~~~~~~~

The four FEC lanes of a physical lane mark within one or two cycles, so each front end holds one pending candidate per slot. A round-robin arbiter moves at most one candidate per ck_lane cycle into the 64x64 queue, which is split into four regions of 16, one per engine, so that no engine waits behind another's candidate. A candidate for a slot that is still pending, or for a full region, is dropped and counted.

A pending candidate keeps the low byte of its word time and a flag that sets when the word time's low byte wraps while it waits. The round-robin arbiter grants every pending slot within 32 ck_lane cycles (80 FEC-lane symbols) under any load, far less than the 256 symbols between two wraps, so the flag tells whether the low byte lies below the kept byte at the queue write. A queue entry holds the kept byte plus the candidate's symbol index, with its carry, and the word time's upper bits both as they stand for the candidate (less one when the flag is set) and plus one, so that the read only selects between them. An assertion in the RTL checks the flag against the compare of the two bytes at every queue write.

Each region is read once per ck_quarter cycle for its engine. After eight reads in a row that took a candidate, the next read is held back even when the region holds candidates, and the engine sweeps in that slot instead (a forced sweep). The held candidate leaves one ck_quarter cycle later, and while the region stays full the arbiter drops candidates for it as before. Under normal traffic no engine takes more than eight candidates in a row, so no sweep is forced (see Missed-marker grace).

Port manager
~~~~~~~~~~~~

Once every context of a port is locked with a complete and distinct set of lane numbers, the port manager takes the posted marker times of the port's FEC lanes, each the next marker time that its context expects. Two of them differ by the skew of their FEC lanes plus a whole number of marker periods, however many markers either context has missed. The number is one when one context has handled a marker that the other has not yet. It can reach two or three when a marker or a miss takes longer than a period to handle, which happens to missed markers at spacings below 288 FEC-lane symbols and to any marker under a candidate flood (see `Marker grid`_). The port manager brings each difference into half a marker period by adding or subtracting up to four spacings, takes the latest as the port's reference U, and gives every FEC lane x the delay U - u(x) in FEC-lane symbols. Each physical lane gets the largest whole number of words that none of its four FEC lanes exceeds, and each FEC lane the rest as its fine delay. The port manager then sets the rotation of every lane and the crossbar selects of the port's output lanes, waits until the pipeline holds only aligned data, and raises ``fec_valid`` on the port's output lanes.

A port move drops ``fec_valid`` of the moved lanes, sends their contexts back to hunt and aligns the new ports afresh. The settings of all other ports are never written during a move, so their data is neither lost nor changed. The counters live in the ck_half domain, and events from ck_lane and ck_quarter are summed over each ck_half cycle before they are counted.

Fine deskew, rotation and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each FEC lane has a delay line of ``FINE_DEPTH`` symbols beside the current word, and takes its five output symbols at its fine delay. The rotation puts the slot that carries lane number 4i first. The crossbar then routes each physical lane to the output lane of its group, bit-sliced so that each slice sits under its own eight north pins, and the output registers drive the pins.

Marker grid
~~~~~~~~~~~

``fec_marker`` follows the port's marker grid, not the pattern compare, so a marker pattern in the payload raises no mark, and a corrupted or missing marker of a locked FEC lane still gets its mark. Each lane's grid comes from its context with a lane number 4i, the FEC lane that the rotation puts into column 0. Every write-back in lock that posts such a number also loads the lane's grid time with the posted next marker time, and the slot of that context. The context store compares the grid time, and the grid time plus the lane's spacing, with the time of each word in two registered steps that start one word ahead, so that the marks stand in a register when the word is written. The first step compares the upper 21 bits with the word time's block of eight symbols and the block after, and the second picks the symbol. Bit 4t + s of the marks written with that word is set when the grid came from slot s, that context is locked, and either time is the word's time plus t. The word time is the one that the candidate path gives a candidate of that word, so the mark of a marker accepted at time T stands on the symbol of T. The marks travel with the data through the coarse deskew, the fine delay line of column 0 and the crossbar, and the output register raises ``fec_marker`` from them. After deskew they stand in the same word and at the same t as the markers of every other FEC lane of the port.

A context posts its grid in the write-back that locks it, in the same cycle as ``ctx_locked`` rises, and the port manager evaluates a port only once all its contexts show locked. The evaluation of a port of k lanes takes at least 41k + C + 17 ck_half cycles, where C is the sum of their coarse delays in words. A word reaches ``fec_data`` at most 2c + 7 ck_lane cycles after its write into the deskew macro, where c is its lane's coarse delay. Every word that leaves while the port is valid was therefore written at least 109 ck_lane cycles after its grid was posted, and the compare follows a posting within 5 cycles, or 7 for the grid time plus the spacing, which is added in two registered halves. When the context leaves lock, at most one more word of its lane is marked, and the first unmarked word reaches ``fec_data`` after ``fec_valid`` of the port has fallen.

A marker is handled after its word has passed the front end, so the grid time moves on only after the mark of the marker that it points to has been written, and a missed marker still gets its mark. Until the context handles that marker, or counts it as missed, the grid time lies behind the word time, and the next marker is marked from the grid time plus the spacing. The marks are therefore right while each marker is handled within two marker periods of its word, which are 128 cycles at the shortest spacing. When only markers are queued, a marker is accepted and posted within 48 cycles of its word, and a missed marker is counted and posted within 115 cycles, because the sweep reaches the context at most 8 ck_quarter cycles after the grace, plus one for each candidate that the engine takes in between. Foreign marker patterns queued for the same engine delay both.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ck_lane
     - pin, south edge, west of the keep-out
     - 941.18 ps
     - front ends, coarse deskew, candidate path, context macros
   * - ck_half
     - clock gate on ck_lane
     - 1882.35 ps
     - fine deskew, crossbar, output registers, port manager, bridge
   * - ck_quarter
     - clock gate on ck_lane
     - 3764.71 ps
     - lock engines
   * - aclk
     - pin, west edge
     - 1882.35 ps
     - AXI4-Lite slave
   * - scan_clk
     - pin, west edge
     - 5000 ps
     - every flop in shift mode

ck_half and ck_quarter are the outputs of two integrated clock gates whose clock input is the lane mux output, the net that also feeds the ck_lane root buffer. A two-bit phase counter on ck_lane drives the gates' enables one cycle ahead, so that ck_half passes every second ck_lane pulse and ck_quarter every fourth. Every ck_quarter rising edge is also a ck_half and a ck_lane rising edge, and each divided clock is high for half a ck_lane period (25% duty for ck_half). No flop uses a falling edge. The counter runs through reset, so the divided domains see clock edges while they are held in reset. It is cleared once, one ck_lane cycle before the ck_lane domain leaves reset, and the clear holds both enables low in its own cycle and the three after it, so that the first divided edges after a clear come four ck_lane cycles later, at phase 0. A divided period is therefore never shorter than nominal, and the enables are defined in a four-state simulation. ck_half leaves the block twice, as ``fec_ck_half`` beside the FEC bus and as ``link_ck_half`` beside the link status, with the same 25% waveform.

The ck_lane and aclk roots each have a clock mux behind a wrapper that selects ``scan_clk`` when ``scan_mode`` is high, and the divider gates pass ``scan_clk`` from the lane mux in shift mode. Clock gates, the divider gates among them, are integrated clock gates whose test enable is ``scan_en``, so in capture the divider gates follow the phase counter. Every path from ck_lane into a divided domain starts at a register loaded by its phase enable (``half_phase`` or ``quarter_phase``), and an assertion in the RTL checks each of them. The constraints name the same enables (see Timing exceptions).

Resets and modes
----------------

The ck_lane and aclk domains and the bridge's ck_half half each have their own reset synchronizer: two asynchronous stages, then two plain flops, so that the logic sees assertion and release at a clock edge. The ck_half and ck_quarter domains of the lane reset retime the ck_lane domain's reset in one plain flop instead, which needs no second stage because their clocks are gated from ck_lane and share its edges. The synchronizers and the release flags between them are the only asynchronous-reset flops in the block. They are left out of the scan chains and are bypassed by the pins when ``scan_mode`` is high. Functional logic uses synchronous resets only, because no ASAP7 scan flop has an asynchronous reset.

``lane_rst_n`` resets the ck_lane, ck_half and ck_quarter domains. The ck_half and ck_quarter resets follow the ck_lane domain's reset, so they release only when the divider is defined, at the first divided edge after the divider clear. The ck_lane synchronizer stretches a short pulse to ``LANE_RESET_STRETCH`` (16) ck_lane cycles, as :doc:`interface` gives under Lane reset (design review, row 14 of the release 1.1 review). 16 is the least stretch that lets the ck_quarter logic apply its reset at three or more of its edges before the ck_lane release, and the first accept after a short pulse stays within the bound of :doc:`interface`. ``aresetn`` resets the AXI side of the slave and, through its own synchronizer, the ck_half half of the bridge. The map, the counters and all lane state live in the lane domains, so an AXI reset alone leaves traffic and configuration untouched.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ck_lane, ck_half, ck_quarter, aclk
   * - shift
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` at every flop, through the lane mux and the divider gates

There are 16 scan chains, each within one clock domain so that no chain needs a lockup latch. The chains are stitched by location after global placement, and again by clock leaf once the clock trees are built. The reset synchronizers stay plain flops outside the chains. The phase counter and the gates' enable flops are in a ck_lane chain, and the stitching traces each flop's clock to the divider gate that drives it, so the ck_half and ck_quarter flops stay in chains of their own.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Wrapper
   * - fakeram7_64x256 (single port)
     - 8
     - coarse deskew, one per physical lane
     - ``deskew_ram``
   * - fakeregfile_32x46 (1R1W)
     - 2
     - lock words and skew words of the 32 contexts
     - ``context_ram``
   * - fakeregfile_64x64 (1R1W)
     - 1
     - candidate queue
     - ``queue_ram``

All three run on ck_lane. The kit ships no simulation model for fakeram7_64x256 and models with other ports for the register files, so the project's own models in ``models/`` stand in for them. The macros have a typical timing view only and take a 10% derate.

Floorplan
---------

The outline is 2:1 with the long edges north and south: 341.28 x 170.64 um, fixed at the RTL freeze from the synthesized area at 46% starting utilization (see Sizes and margins). Later netlists keep this die, and the floorplan reports the utilization that results (46.3% for the RTL of commit ``4b7cb42``). A 25 x 40 um keep-out at the centre of the south edge holds the SerDes quad's PLL and reference buffer. It has placement and routing blockages on every layer and no power grid.

- The south band, as tall as the keep-out, holds the eight front ends under their pins, lanes 0 to 3 west of the keep-out and 4 to 7 east of it.
- The deskew macros stand in two banks of 2 x 2 west and east of a centre column. Their M4 pin edges face logic channels that hold each lane's write gather and read register. The west bank is mirrored so that its pins face east.
- The centre column holds the clock root and divider just north of the keep-out, then the candidate queue, the context macros, the lock engines and the port manager.
- The north band holds the crossbar bit slices and the output registers. The lane buses cross the macros on M5 to M7, which the macros leave free.
- The AXI slave is placed at the west edge and the link status logic at the east edge.

Signals use M1 to M7. M8 and M9 carry the top straps of the power grid, 1.6 um wide pairs every 5.4 um, which stand for the chip's grid and are the block's supply pins. The chip's bumps are taken to stand on every eighth strap of each rail, a 43.2 um grid. M1 and M2 rails follow the rows, joined by a V1 cut every 0.54 um. A cut at every via pitch gave 4.3 million cuts, which the detailed router holds in every worker's window (run M1). Straps on M5 (10.8 um), M6 (10.8 um) and M7 (21.6 um) carry the current down, and each M5 strap also has a stacked via to every M8 strap of its rail that it crosses, so that the sparse M6 and M7 straps, which leave the crossbar its tracks, are not the only path. The macros' M4 supply pins are reached by M5 straps every 2.16 um over them, which stack up to M8 in the same way.

The ``ck_lane`` pin is on the south edge just west of the keep-out. A trunk takes it to the root just north of the keep-out, at the die's horizontal centre, so that every tree starts from one point. The root holds the lane mux and the two divider gates side by side. The tree wires use M5 to M7, with double width and spacing on the trunks.

The trees are built in ``flow/cts.tcl`` in the order below.

1. The macros' clock pins and the forwarded-clock port buffers are taken off the clock nets, so that the tree builder does not give them trees of their own.
2. The tree builder builds every tree from SLVT buffers, with clusters of up to 30 sinks.
3. Every net driven by a tree buffer that spans more than 40 um (half-perimeter) has its loads cut into squares 25 um on a side. The group nearest the driver stays on it, and each other group gets a copy of the driver at its centre, fed from the driver's own input net, so that every sink keeps its number of buffers from the root.
4. Flops that the tree builder left on an inner tree net, beside the next level's buffers, get a buffer of their own.
5. Each forwarded-clock port buffer is connected to the nearest leaf of ck_half that no clock gate feeds. The lane and aclk muxes and the two divider gates are taken to SLVT.
6. The divider gates are connected to the lane mux output. The tree builder counts them as ck_lane sinks and puts them at its leaves, which would start the divided trees a whole ck_lane insertion late.
7. Each of ck_lane, ck_half and ck_quarter gets a root buffer beside its mux or gate, which drives the trunk so that the mux and gates see a light load. The ck_lane root gets no delay stage.
8. The tree builder balances each branch behind a clock gate, and the divided trees behind the divider gates, against the register leaves with chains of delay stages, and overshoots: on the first 1.1 placement it put one stage at the top of the ck_lane register tree, up to four above the lock engines' work registers and four at the top of ck_half. The last stage of a chain is taken out while the latest late arrival below it at SS, on placement estimates, is over its domain's window (ck_lane 275 to 340 ps, ck_half 285 to 345 ps) and the earliest stays inside the window without it.
9. The macros are clocked from three branches of their own, tapped at the ck_lane root buffer, one for each bank (west, centre column, east). Each branch is a chain of BUFx16f repeaters, the first beside the root buffer and the rest about 60 um apart to the middle of its bank's clock pins, and each macro has a BUFx16f beside its clock pin. A branch is delayed by BUFx16f stages until its macros' mean arrival at SS is within 10 ps of 10 ps before the mean arrival of the registers that launch into them (write data, address and enables, in ck_lane and ck_half). The macro views ask 50 ps of hold at every input, so an early macro clock trades that hold for setup margin on the write side, which has most of a cycle to spare, and gives the read side more time. After global routing, with the clock nets routed, each branch is set again to within 8 ps of the same target by adding a stage or taking out the last one; the register branches that step 10 hangs on a repeater's net stay where they are. Set on placement estimates alone, 30 ps before the mean of all ck_lane flops, the branches of run F2 came out 86 ps ahead of the latest flop on the routed wires.
10. The far late loads of ck_lane's ungated tree nets come off their long stubs. The copies of step 3 are fed from the input net of the buffer that they copy, so the nets above them reach far: on F16's placement the root net of ck_lane's gated branches had 13 loads over 256 um, with input slews up to 272 ps at SS, and the latest registers sat behind one stage of 65 to 120 ps. A tree buffer more than 30 um from its net's driver, whose stage takes more than 60 ps and whose registers are later than 335 ps at SS on placement estimates, is tried, latest first and one at a time, fed through a new BUFx16f at 0.15, 0.3 and 0.5 of the way from the driver, and hung on each other tree net within 40 um that is driven at least 20 ps before its output (a macro branch's repeaters among them, but not its delay stages). The way that makes its registers earliest is kept if it takes 3 ps off, keeps them at 300 ps or later and makes no other register more than 2 ps later. Upsizing the drivers of such nets gained nothing, because the stages are bound by the wire (trial N10).
11. The ck_quarter trunk gets BUFx4 stages until its mean register arrival at SS is within 20 ps of ck_lane's. Its tree has about 150 sinks and is much shallower than the others.
12. The scan chains are stitched again, keeping each chain's flops and ends: the flops on one clock leaf follow one another, and the leaves follow each other along serpentine bands 20 um tall. Stitched by placement alone, neighbours on a chain often sat on different leaves or behind a clock gate, and their hops missed hold.
13. In shift mode every tree hangs on ``scan_clk``. The divided trees keep their functional offset from ck_lane, because the divider gates pass ``scan_clk`` from the lane mux, but the aclk tree is far shallower. The ``scan_clk`` leg into the aclk mux gets a chain of SLVT buffers, like the trees that it balances, until the aclk registers' mean arrival at SS, in shift mode, is within half a chain buffer (about 7 ps) of ck_lane's. A session at FF then stops the flow if aclk is 20 ps or more off ck_lane's mean there, and reports the divided domains' offsets. Only ``scan_clk`` passes the chain.

Setup is then repaired in a session with the SS corner alone, and hold in one with the FF corner alone, first in func mode and then in shift mode.

After global routing, slew, load and setup are repaired at SS on the routed estimates, with the scan enable included. Slew is repaired with a 30% margin, because the long signal nets of run F2 came out up to 29% slower once routed (99th percentile of nets estimated at 150 ps or more), and the scan-enable nets up to 44% slower at FF on F2 and 2.6 times slower on one net of F15. In the FF round of shift mode every scan-enable net whose worst load is over 120 ps has its farther half of loads moved to a new buffer. Hold is then repaired on the global routes in four more sessions of one corner and one mode each: FF in func mode, FF in shift mode (which also repairs slew on the scan enable, whose SE pins load it 14% more at FF than at SS), SS in shift mode (which also covers removal at the reset synchronizers), and last SS in func mode, which also repairs setup again. Hold at FF is repaired to a 10 ps margin, which covers the change from global to detailed routes and the few picoseconds that flat timing at the chip level adds. The moved cells' nets are routed again incrementally after each session.

The clock nets that the tree builder gives no rule (all but its 218 root and trunk nets, which carry twice the default spacing) are routed with the default rule. The clock layers M5 to M7 bind only clock nets that drive no register, so a leaf is routed like a signal, mostly on M2 to M4. Twice the default spacing on every clock net was tried from the global route on (run F17) and in the detailed route alone (run F18), and neither is in the flow: the first made the global routes of the clocks longer, and the second made each of the detailed route's first three passes take 2.5 to 3.4 times as long as F16's and leave 1.8 to 2.6 times as many markers. Twice the default width is not among the widths that the technology allows on M2 to M7.

Detailed routing (``flow/detail.tcl``) is capped at 16 passes. In run D2 the router reached one marker in its 14th pass and then spent over two hours of passes on it without a change. The markers left at the cap are listed in ``reports/route_markers.rpt``, and sign-off allows none. A repair by the router would take another detailed route of the whole block, so a marker left at the cap is mended by a wire edit on the ECO's database (``flow/route_fix.tcl``), written for one net's route as the router left it and applied only to exactly that wire; the stage then runs the router's checker in a box round the markers and stops if anything is left there or if a marker has no edit. The one edit in it was written for run F16, where one via stack moved by one M5 track mended two end-of-line markers at the queue macro's pins. The stage is not in the flow (``make final FINAL_INPUT=7_7_route_fix`` puts it in).

The last hold misses are repaired by an ECO on the routed database (``flow/eco.tcl``) that swaps cells to a slower threshold voltage, SL to L and L to R. The three flavours of an ASAP7 cell have the same footprint and pin shapes and differ only in their implant layers, so a swap leaves every wire in place and needs no routing. The routed wires are extracted once and each cell's worst setup slack at SS in func mode is kept as its guard. Then one session for each corner and mode (FF, TT and SS, func and shift) takes each path that misses hold by the 5 ps margin and swaps its cells, most setup slack first, until the endpoint meets the margin. Cells with a guard under 25 ps, macros and the clock network are left alone, and a register is swapped only while hold at its own data inputs keeps the margin, since a slower register has a longer hold time there. A swap that adds a slew or capacitance violation at the session's corner is put back. The rounds read a run-time copy of the register libraries in which the clock gates' CLK to GCLK arcs carry no enable condition: with the condition, OpenSTA passes no edge through a gate whose SE is held at 1 in shift mode, and the registers behind the gates would go untimed. The nets that share a cell's name are renamed before extraction, as the final stage renames them, since a SPEF reader takes their nodes for that cell's pins. A last session at SS in func mode puts back every swap on a path that misses setup, and fills the rows again, since a filler takes the implant of its neighbours. A buffer ECO was tried on run D1's routed database first: one round placed 2,510 hold buffers and tore up 4,756 nets, and routing them again globally took 19 minutes before any detailed route.

Sizes and margins
-----------------

Latency
~~~~~~~

The latest lane of a port passes the block with no coarse or fine delay. Counted as :doc:`interface` defines the latency (Alignment), the RTL takes 12 ck_lane cycles when ck_half rises at the ck_lane edge that samples the last bit of the marker's first symbol, and 11 when it does not. Skew, spacing and breakout do not change it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - ``lane_align``: input register, shifter, compare window and gather, write and read in the next slot, read register
     - 7 when ck_half rises at the edge that samples the bit, 6 when it does not
   * - ``port_align``: word register at the next ck_half edge, fine deskew, rotation and crossbar into the output register
     - 3
   * - Capture by the decoder at the next rising ``fec_ck_half`` edge
     - 2
   * - Total, against the limit of 16
     - 12 or 11

The testbench prints as ``latency_cycles`` the largest count of a run from the ck_lane edge that samples the first bit of the symbol to the ``fec_ck_half`` edge that launches the word. That count is 2 less than the latency, and 1 more when the symbol's bits span two pin cycles, so it is 9 to 11.

Skew coverage
~~~~~~~~~~~~~

One word is two ck_lane cycles, five symbols of each FEC lane. Coarse delays of 0 to 63 words cover 126 cycles, or 118.6 ns, against the 100 ns required. The coarse step leaves a residue of 0 to 4 symbols, and the interleaving alone puts the four FEC lanes of one physical lane up to one symbol apart. The fine delay line of ``FINE_DEPTH`` symbols therefore tolerates ``FINE_DEPTH`` - 5 symbols of transmitter skew between the FEC lanes of one physical lane. At least one symbol is needed, so ``FINE_DEPTH`` is 6, 7 or 8. Each symbol of depth costs about 650 cells. The chosen value and its cell count are in the README.

Marker spacing
~~~~~~~~~~~~~~

Times are kept in FEC-lane symbols, so the real spacings of 557,056 (100G) and 278,528 (200G to 800G) are tracked exactly, and ports of different speeds run side by side with their own ``SPACING`` entries. A burst of 32 candidates drains through the arbiter in 32 ck_lane cycles, so the shortest spacing is 64 cycles, or 160 FEC-lane symbols. The marker phase is unambiguous for skew below half the spacing, so a run with 100 ns of skew needs at least 256 cycles (640 symbols).

Missed-marker grace
~~~~~~~~~~~~~~~~~~~

A sweep counts a missed marker once the expected time has passed by more than its grace. The grace is 120 FEC-lane symbols (48 ck_lane cycles) for a sweep in a free slot and 300 symbols (120 cycles) for a forced sweep. Each grace exceeds the age that a candidate of the context can have while it is still on its way to the engine, so a marker that is still queued is never counted as missed.

The longest delay of a candidate under normal traffic comes from a burst of 32 candidates written in one cycle at the shortest spacing. The arbiter orders the 32 pending slots by slot, then lane, then engine, so a burst alternates between engines and each engine drains at its own rate. The last candidate enters the queue 32 cycles after its word is written, lands one cycle later, waits 1 to 4 cycles for its region's read slot, and reaches its engine's context read 6 cycles after dispatch, 43 cycles in all. When it is read, at most 110 FEC-lane symbols have passed since its marker time. A lane-by-lane arbiter order would have taken about 67 cycles, above the shortest spacing.

A free slot follows a read that found the region empty, and the sweep reads its context 6 cycles after that read. A candidate still on its way had not landed by that read, so its word is at most 39 cycles old at the sweep, and at most 100 symbols have passed since its marker time. This holds under any load.

A forced sweep can pass candidates that wait in a full region. A candidate finds at most 15 candidates ahead of it in its region and leaves at the 16th read that takes a candidate. At most two held reads fall among these, one before the first and one after the eighth. It therefore waits at most 17 reads (68 cycles) longer than the last candidate of the burst, and reaches its context read at most 111 cycles after its word is written, when at most 280 symbols have passed since its marker time. A sweep of its context comes at least one ck_quarter cycle earlier, at most 270 symbols after the marker time, below the forced grace of 300.

Under normal traffic no sweep is forced, so the longest delay stays at 43 cycles. Each FEC lane offers at most one candidate in 64 cycles, so the arbiter is never busy for more than 32 cycles in a row. Nine reads of a region in a row that take a candidate would need nine candidates queued within 36 cycles, two of them from one context a marker period apart, and the first of these two would have waited at least 29 cycles at the arbiter. The busy stretch of that wait granted at least 30 FEC lanes, and within the 36 cycles the engine could receive at most 2 candidates from that stretch, 2 from the FEC lanes outside it and 3 from the next marker period, 7 in all.

When an engine takes a candidate, it counts a marker that was missed before it with the grace of 120 symbols, which stays below the shortest spacing of 160, so the next marker shows a miss that no sweep has counted yet. The forced grace applies to sweeps only and may exceed the spacing.

A sweep reads each context at least once every 72 ck_quarter cycles (288 ck_lane cycles) and counts at most one missed marker per read. A missed marker is therefore counted by a read at most 408 cycles after its expected time, 120 cycles of forced grace and 288 for the sweep to come round, as long as the marker before it was counted in time. That holds at any spacing of 720 symbols (288 cycles) or more. At shorter spacings a context that gets no candidate can fall behind by one marker per read, and since a row of missed markers ends at the fourth, every missed marker is counted within 408 + 3 x 288 = 1,272 cycles of its expected time. The expected first symbol would be on the pins at most 5 cycles before the word count reaches its expected time, and ``BAD_MARKERS`` holds the count at most 7 cycles after the read, which gives the bounds of 430 and 1,290 cycles in :doc:`interface`.

Outline
~~~~~~~

The macros cover 12,886 um2: eight 64x256 macros of 33.25 x 46.8 um, two 32x46 register files of 6.08 x 16.8 um and one 64x64 register file of 8.36 x 28 um. With about 9,000 um2 of standard cells after scan, 46% utilization gives about 47,800 um2, or 310 x 155 um. The final outline follows from the measured area and is given in the README.

Clock insertion
~~~~~~~~~~~~~~~

The limits are 350 ps of insertion on ck_lane and 420 ps on the divided clocks, 80 ps of skew in each domain and 80 ps of arrival spread on every crossing between ck_lane and a divided clock, at SS and at FF. The trees are built to the arrival windows below, late arrivals with the func-mode derates, which keep at least 10 ps of margin on each limit at both corners. Each window is at most 70 ps wide, and the ck_lane and divided windows together span at most 70 ps, so that no crossing pair can be more than 70 ps apart.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Clock
     - Window at SS (ps)
     - Window at FF (ps)
   * - Front ends, coarse deskew registers, candidate path, lock engines' work registers
     - ck_lane
     - 275 to 340
     - 185 to 245
   * - Deskew macros (west and east banks), queue and context macros (centre)
     - ck_lane
     - 275 to 340
     - 185 to 245
   * - Fine deskew, crossbar and output registers, port manager, bridge, forwarded clocks
     - ck_half
     - 285 to 345
     - 195 to 255
   * - Lock engines
     - ck_quarter
     - 285 to 345
     - 195 to 255
   * - AXI4-Lite slave
     - aclk
     - at most 70 ps wide
     - at most 70 ps wide

The windows start from release 1.0's crossing pairs in run F5. There the latest ck_lane sink would have come to about 322 ps at SS without its root delay stages, and the latest ck_half sink to about 350 ps once ck_half starts one gate delay behind the ck_lane root. With the divider gates beside the ck_lane root buffer, ck_lane needs no delay of its own to keep the spread, and its skew, not its root delay, sets how late its latest sink comes. F5's ck_lane skew of 70.7 ps, set by the trees behind the candidate path's and the context store's clock gates, left no margin, so the tree step takes the tree builder's delay stages out of branches that run late (step 8).

The fixed part of each path was measured on run K1's tree (``scripts/clock_budget.tcl``, placement estimates). At SS the ck_lane pin and its driving cell take 35.0 ps and the SLVT lane mux 42.3 ps. The ck_lane root buffer's output is at 112.5 ps, and the ck_half root buffer's at 133.0 ps, behind the divider gate (22.0 ps) and its own root buffer. At FF the two root buffer outputs are at 65.5 ps and 81.3 ps. The stages below the root buffers must therefore take:

.. list-table::
   :header-rows: 1

   * - Tree
     - Root buffer output, SS / FF (ps)
     - Below the root buffer, SS (ps)
     - K1 tree (``4_1_cts_tree``), median / worst at SS (ps)
   * - ck_lane
     - 112.5 / 65.5
     - 163 to 228
     - 323 / 343
   * - ck_half
     - 133.0 / 81.3
     - 152 to 212
     - 341 / 366

After the repairs of the tree stage (``4_cts``) the ck_lane and ck_half insertions were 341.8 ps and 365.1 ps at SS on placement estimates and 358.7 ps and 374.7 ps on the global-route estimates, with every crossing spread within 61.0 ps. The routed figures of the clean run are in the README. In release 1.0 the designed trunk (runs T1 and T2) and copies of the clock gates were tried against the divider flop's delay. The designed trunk was removed with the divider flops, and the gate copies remain a trial setting (``CTS_GATE_CLONE=1``). The project's own scripts measure skew, insertion and spread at SS and FF.

Timing exceptions
-----------------

The functional and shift constraints are separate sets under ``constraints/``. Every exception has its reason in a comment above it. The table of exceptions and their modes is in :doc:`exceptions`.
