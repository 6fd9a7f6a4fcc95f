Design review
=============

The plan came with a design review that lists faults found in it before any design work, and a second review of the plan against the requirements followed later. When the clock plan changed after the RTL freeze (macro branches, plain divider flops, scan chains stitched again by leaf), the changed plan was reviewed once more against the requirements alone. A later change of the divider's clock got one more such review. Each review worked concrete cases through the plan and reported only faults it could show. The model checking of :doc:`model_checking` found three more. The table lists every finding with its fix and the test or run that covers it. Bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two-entry candidate buffers lose markers every period. The four FEC lanes of a lane mark within one or two cycles, so a 1x800G port with little skew loses at least 14 of 32 markers a period, always on the same FEC lanes, and never comes up.
     - serious
     - One pending candidate per FEC-lane slot, and a queue split into four regions of 16, one per engine. Shortest spacing 64 cycles.
     - ``markers``: all 32 markers in one cycle at the shortest spacing, every FEC lane locks, ``CANDIDATE_DROPS`` stays 0
   * - 2
     - A lock engine's candidate changes in the middle of its own update, because the read-to-write window always holds a ck_quarter edge. Back-to-back candidates on one lane write a mix of both.
     - serious
     - Candidate copied into ck_lane working registers in the read slot, results posted into ck_lane holding registers in the write slot.
     - Context pipeline model. ``context_pipeline``: back-to-back candidates on lanes 2e and 2e+1 of every engine
   * - 3
     - A lane with a wrong bit offset never posts a candidate, and nothing changes the offset. After a reset or a relock at a moved bit boundary the lane stays dark, or stays locked on misaligned data.
     - serious
     - Hunt timer per lane, 32 context-valid flops cleared by reset and by a low ``pma_signal_ok``, idle sweep that counts missed markers.
     - ``robustness``: every bit offset, ``pma_signal_ok`` drop and relock at a moved boundary. ``resets``: ``lane_rst_n`` in mid-traffic
   * - 4
     - The divider has no reset, so a four-state simulation keeps the divided clocks unknown and no ck_half or ck_quarter flop is ever reset.
     - serious
     - Divider runs through reset and is cleared once as the ck_lane reset releases. Divided domains release after ck_lane.
     - Four-state reset simulation (``make four-state``)
   * - 5
     - The two halves of the AXI bridge are reset by different pins, so a stale request is performed or replayed after one reset alone.
     - serious
     - Both halves reset by either pin through their own synchronizers, readys low until the handshake is idle, SLVERR for an access that was accepted before ``lane_rst_n`` fell and not yet performed.
     - ``resets``: each reset alone during an access, after odd and even access counts, and an access in the first cycle after each reset
   * - 6
     - A setup half of the read-bus exception lets STA allow two or three ck_lane cycles where the silicon has one.
     - serious
     - Hold-only multicycle named after ``half_phase``. Setup keeps one ck_lane cycle.
     - Exception table in :doc:`exceptions`, assertion in ``coarse_deskew`` that the read register loads only in its phase. Slow-corner setup report after routing is still open
   * - 7
     - The clock root inside the keep-out, and a root delay matching the divider, push ck_lane over its 350 ps insertion limit.
     - serious with assumed figures
     - Pin west of the keep-out, root north of it, root delay of about 45 ps.
     - Open: clock tree run with the insertion, skew and spread scripts
   * - 8
     - A ``FINE_DEPTH`` below 6 cannot cover the plan's own skew.
     - serious if 4 or 5 were chosen
     - Tolerance is ``FINE_DEPTH`` - 5 symbols, and ``FINE_DEPTH`` is 6.
     - ``fine_depth``: the largest tolerated skew aligns, one symbol more sets ``link_fault``
   * - 9
     - The compare window held too few symbols of one FEC lane, so markers starting at positions 6 to 9 of a cycle were never found.
     - serious
     - Three cycles of shifted data in the compare, and the mark gives the marker's first symbol.
     - ``robustness``: marker first symbols at all ten positions of a cycle
   * - 10
     - Counters in ck_half miss or merge events from ck_lane.
     - minor
     - Events summed over each ck_half cycle before counting.
     - ``markers``: overflow case, drop counter against the bench's own bounds
   * - 11
     - A coarse need beyond 63 words wraps and raises ``fec_valid`` on misaligned data.
     - minor
     - ``link_fault`` when the coarse need exceeds 63 words.
     - ``skew``: 100 ns aligns, more than 118.6 ns sets ``link_fault``
   * - 12
     - Head-of-line blocking in one shared queue halves dispatch.
     - minor
     - Folded into the fix of 1.
     - As 1

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Marker spacing in whole ck_lane cycles cannot follow the real marker period (222,822.4 cycles on a 100G port), and a mix of 100G and 400G ports needs two spacings.
     - serious
     - Times and spacing in FEC-lane symbols, ``SPACING`` per port.
     - ``breakout``: ports with different spacings at once, spacings that are not multiples of 5 or 10
   * - 14
     - The FEC bus did not say which symbol of the word starts the marker, and with a period of 1 modulo 5 the start moves at every marker.
     - serious
     - ``fec_marker_pos`` per output lane, with ``fec_marker`` on the words of the port's marker grid (:doc:`interface`, FEC bus format).
     - Every run checks ``fec_marker_pos`` against the reference model. ``workload`` uses a spacing that is not a multiple of 5
   * - 15
     - Reset assertion reached synchronous-reset logic asynchronously, so a write in flight could be taken with a cleared address, and the divider clear could glitch.
     - serious
     - Two plain flops after the asynchronous stages in every domain. All synchronous resets and the divider clear come from them.
     - ``resets``. The sign-off crossing check of the reset structure is still open
   * - 16
     - The idle sweep counted a marker as missed while its candidate was still queued, giving two bad counts for one good marker.
     - serious
     - A marker counts as missed only after the grace of 48 cycles, which exceeds the worst candidate delay.
     - ``markers``: all 32 markers in one cycle, ``BAD_MARKERS`` stays 0
   * - 17
     - An SLVERR completion after ``aresetn`` breaks AXI4-Lite, because the master has been reset too.
     - serious
     - SLVERR completion only on ``lane_rst_n``. On ``aresetn`` the access is discarded and no response follows.
     - ``resets``

Model checking
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A map written back during a move lets a lock report from the abandoned port reach the port manager after the new relock, which would deskew and raise valid on a lane in hunt.
     - serious
     - The port manager ignores a moved lane's lock reports until it has seen all four contexts out of lock after the write.
     - Port move model. ``map_bounce``: 0x1B, 0x13 and back to 0x1B at several points of the move
   * - 19
     - Forcing hunt after the forwarding mux loses a back-to-back update on a context leaving hunt.
     - serious
     - Hunt forced on the macro's read data only.
     - Context pipeline model. ``context_pipeline``: two markers of one context ten symbols apart right after reset, and patterns on lanes 2e and 2e+1 of every engine
   * - 20
     - A lane cleared during an update is brought back by the write-back with data computed before the clear.
     - serious
     - Kill bit in the working and write-back registers. A clear wins over a write-back.
     - Context pipeline model. ``signal_pulse``: a one-cycle ``pma_signal_ok`` low and moving map writes swept over the cycles after a marker, on lanes of all four engines

Clock plan review
-----------------

This review read only the requirements and the clock plan of :doc:`specification` (tree steps 1 to 12 and the repairs after them). Where a finding does not hold for the flow as built, the reason is given, and the plan's wording was corrected where it had caused the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The insertion estimate counts one clock mux on the divided paths, but a divided clock passes the ck_lane mux before the divider and its own mux after it, about 30 ps more. With the root buffers, step 8 cannot bring ck_lane to 350 ps while it follows ck_half.
     - serious
     - Not fixed. The measured budget (run A1) counts both muxes, the root buffers and the trunk. The ck_lane insertion target stays open, with the attempts and the best figure in the run records.
     - ``make clock-report`` (insertion at SS and FF), runs A1 and F2
   * - 22
     - Steps 8 and 10 balance domain means at SS only, while the spread limit applies to each launch and capture pair at SS and FF. Step 9 loads the root buffer after step 8 has set the balance.
     - moderate
     - The balance stays on means. Step 9 taps the root buffer with one repeater pin beside it, so its load is fixed before step 8 measures. The spread is checked on every crossing at both corners after the ECO.
     - ``make clock-report`` (spread on every ck_lane to divided-clock crossing, SS and FF)
   * - 23
     - A forwarded-clock port buffer hung on the nearest ck_half leaf can be behind a clock gate and then stops with the gate.
     - serious
     - Does not hold for the flow: its leaf search passes tree buffers only and never a clock gate. The plan now says so.
     - Traced once on the tree of run F2 (both port buffers on ungated leaves); no standing check
   * - 24
     - The last ECO session at SS puts back swaps on setup misses, which can reopen hold misses that those swaps mended, and nothing times hold again.
     - serious
     - The whole sign-off run times hold at every corner and mode after the ECO, on the final database.
     - signoff ``slack``
   * - 25
     - The AXI slave accepts writes while the registers behind it are held in lane reset.
     - moderate
     - Does not hold: the slave's readys are low from its view of the lane reset until that ends, and an access raised after ``lane_rst_n`` rises is served (:doc:`interface`, Resets).
     - ``resets``, ``make reset-glitch``
   * - 26
     - A ck_quarter event is sampled at two ck_half edges and counted twice.
     - moderate
     - Does not hold: the lock engines' events are one-cycle ck_lane pulses taken in their engine's write slot, and each ck_half window sums its two ck_lane cycles.
     - ``markers``: counters compared with the reference model
   * - 27
     - Step 3 would copy a clock gate or a mux that drives a long net and leave the copy's enable or select unconnected.
     - moderate
     - Does not hold for the flow: only nets driven by tree buffers are split. The plan now says so.
     - signoff ``equiv`` and ``lvs``, ``make scan-shift``
   * - 28
     - Step 4 gives a flop on an inner tree net one buffer, which leaves a flop several levels above the leaves early by the levels it skips.
     - minor
     - Not changed. How far above the leaves such flops sit was not measured.
     - ``make clock-report`` (skew within each domain)
   * - 29
     - The divider flops could stand at the tail of a ck_lane chain, where their hop is from a leaf to the root and has hold to spare, so their exclusion from the chains is not needed for hold.
     - minor
     - Not changed. The divider flops stay plain and are not tested by scan. Listed as open in the README.
     - none

Review of the divider clock change
----------------------------------

Moving the divider flops onto the ck_lane pin changed the clock plan after the freeze, so the changed specification went to one more review against the requirements alone, with the same rules as before. It found six faults. The first form of the change (flops on the pin itself) broke a requirement, and the form that keeps it (a mux of their own) gave no gain on a tree (run S4), so neither form is in the RTL. The findings on the divider, the resets and the budget hold for the RTL as it is.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The insertion budget says that ck_lane reaches its window with its tree alone and that the ck_lane root takes no delay stage. F2's tree without its 102 ps of delay stages puts the median ck_lane sink at about 268 ps at SS, 32 ps before the window, so the spread to the latest ck_half sink (370 ps) is about 102 ps. With step 8's root delay instead, the latest ck_lane sink comes to about 368 ps, over 350 ps. Step 8's 20 ps rule also disagrees with the 30 ps between the window centres.
     - serious
     - The budget text now says that ck_lane needs delay to reach its window. The designed trunk (``CTS_TRUNK=designed``) puts it at each tap, not the root, to the window's centre at SS (320 ps), with two to five BUFx4 stages a tap in run T2. Step 8 stands for the stock tree. The ck_lane insertion target is missed after three attempts (runs T1, T2, S4).
     - ``make clock-report`` (insertion, skew and spread at SS and FF); runs T1 and T2
   * - 31
     - The requirements put every flop on scan_clk in shift mode. With the divider flops on the ck_lane pin they run on ck_lane there, and the shift constraints must define ck_lane (signoff ``sdc`` then fails: no shift-mode clock limit for ck_lane).
     - serious
     - Not taken. A clock mux of their own at the pin keeps every flop on scan_clk and passes signoff ``sdc``, ``constrained`` and ``exceptions`` before routing, but its divider flops were clocked at 70.7 ps at SS on the tree, no earlier than behind the lane mux (run S4). The divider flops stay behind the lane mux.
     - ``make early`` on each form (run S4)
   * - 32
     - A stuck-at fault in the divider (a toggle flop's D input, the clear, the inverters, the functional leg of the divided muxes) is never seen by scan, because in shift mode every divided mux selects scan_clk and the divider flops are outside the chains.
     - moderate
     - Closed in release 1.1 by row 13 of the next section: the divider flops and muxes are gone, and the counter and enable flops are in a ck_lane chain.
     - ``make scan-shift``; ``make scan-capture`` and ``make scan-capture-fault``
   * - 33
     - A ``lane_rst_n`` pulse shorter than about 8 ck_lane cycles releases the ck_lane synchronizer, and so clears the divider, before the ck_quarter logic has seen the reset through its two plain stages. The clear can then give ck_quarter two rising edges two or three ck_lane cycles apart while its logic is live, on paths timed for four.
     - moderate
     - The short period is closed in release 1.1: the clear holds both gate enables low for four ck_lane cycles, so no divided period is ever shorter than nominal. The short reset of the ck_quarter logic stays open, as row 14 of the next section explains.
     - ``make clock-reset-sweep`` (no short period in any case; the three-edge rule fails without the stretch)
   * - 34
     - Leaving shift mode with ``lane_rst_n`` pulsed while ``scan_mode`` is still high releases the lane domain through the bypass before the divider is cleared on a functional edge, so ``half_phase`` can be out of step with ck_half when ``scan_mode`` falls.
     - minor
     - The integration notes now give the order: with ck_lane running, hold ``lane_rst_n`` low, lower ``scan_en`` and then ``scan_mode``, and release the reset after at least 16 ck_lane cycles. The bench does not run this sequence.
     - none
   * - 35
     - The divider flops are ck_lane sinks at about 40 ps at SS on the pin (70 ps behind the lane mux), against 300 to 340 ps for the rest, so a ck_lane skew figure that counts them would be about 300 ps.
     - minor
     - The skew and insertion figures of ``make clock-report`` leave the two divider flops out, and the specification says so. Their clear is an ordinary ck_lane path timed by sign-off.
     - ``make clock-report``

Review of the release 1.1 clock plan
------------------------------------

Release 1.1 takes the divider flops out of the clock path: ck_half and ck_quarter come from two integrated clock gates on the lane mux output, enabled by the phase counter one cycle ahead. The changed plan, with the release 1.0 clocking RTL, constraints, flow scripts and this table, was reviewed once more against the requirements. The numbers below are that review's own. Rows 32 and 33 of the previous section are answered by rows 13 and 14.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - With ``scan_mode`` as the divider gates' test enable, the gates pass every ``scan_clk`` pulse in capture too, so an enable stuck at 1 (ck_half at the ck_lane rate) or at 0 (ck_half stopped) passes every pattern, and scan tests the counter only.
     - serious
     - The gates' test enable is ``scan_en``, as for every other clock gate. They are transparent in shift and follow the phase counter in capture, and the counter and enable flops are ordinary flops in a ck_lane chain.
     - ``make scan-shift`` through every chain; ``make scan-capture``, in which each enable stuck at 0 and at 1 changes what the chains unload, and ``make scan-capture-fault``, which must fail with the test enable on ``scan_mode``
   * - 14
     - A ``lane_rst_n`` pulse shorter than about 4 ck_lane cycles releases the ck_lane domain before the ck_quarter logic has applied its reset. Each engine then copies a stale ck_quarter candidate into its working registers in the following read slots, and a context sent to hunt moves to VERIFY with a lane number and time from the old timebase, so the next real marker counts as bad on a clean link.
     - serious
     - The ck_lane reset is held for 16 cycles after the pin asserts (``LANE_RESET_STRETCH``). With two-stage synchronizers of their own in the divided domains the three-edge rule needed 18 cycles or more, and the first accept after a short pulse then came 24 to 26 aclk cycles after the pin rose, against the 18 of the interface. The ck_half and ck_quarter resets therefore retime the ck_lane domain's reset in one plain flop, since their clocks share ck_lane's edges: they assert at their first edge after the ck_lane reset and release at their first edge after the divider clear, 12 ck_lane cycles sooner. Both bounds are met with no cycle to spare: at least 3 ck_quarter edges in reset before the ck_lane release, and accepts at 10 to 18 aclk cycles in the locked bench.
     - ``make clock-reset-sweep`` (648 cases, passes at 16, the least stretch that passes) and ``make clock-reset-sweep-fault`` (fails without the stretch); the bench's ``resets`` run
   * - 15
     - The tree estimate used run F2. On F5, ck_lane is 15.6 ps later, so the ck_lane delay that keeps the spread nearly meets the delay that insertion allows, and F5's ck_lane skew of 70.7 ps leaves no 10 ps margin.
     - moderate
     - Windows derived for the new roots in :doc:`specification`. The tree step takes out the tree builder's delay stages where they make a branch late, the lock engines' gated branches among them.
     - ``make clock-report`` at SS and FF on the tree, the global routes and the routed database
   * - 16
     - Scan stitching traces clocks through clock gates and would put ck_half and ck_quarter flops into ck_lane chains, and the clock report would drop the counter flops from the ck_lane figures.
     - moderate
     - Both stop at the divider gate that drives a flop.
     - Scan chain report by domain in the floorplan log; ``make scan-shift``; register counts per domain in ``make clock-report`` against the synthesized netlist
   * - 17
     - The forwarded clocks now fall with ck_lane (25% duty), but the hand-off model, the forwarded-edge script and the integration notes assumed a divide-by-two waveform.
     - moderate
     - All three give ``-edges {1 2 5}``, and :doc:`integration` asks the receiving blocks to use the rising edge alone.
     - Timing-model comparison at SS, TT and FF (forwarded rise and fall); ``scripts/forwarded_edges.py`` on the new views
