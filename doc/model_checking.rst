Model checking
==============

Two Murphi models check the parts of the block where the order of events is the main risk: the port move that the port manager runs on a map write, and the read, update and write-back pipeline that every lock engine runs on its context memory. Both are checked with Rumur before the RTL of these parts is written. The rules that the models forced are listed under `Decisions`_, and the RTL and the testbench must follow them.

Running the models
------------------

You need the Debian package ``rumur`` (version 2025.02.02) and a C compiler. From the repository root, run::

   make -C model model
   make -C model model-faults

``model`` generates each verifier with ``rumur --threads 4 --deadlock-detection stuttering``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it. Everything is written to ``build/model/``, with the verifier output in ``build/model/port_move.log`` and ``build/model/context_pipeline.log``. The target fails when a model reports an error and prints the counterexample trace.

``model-faults`` copies each model into ``build/model/faults/``, applies the patch of the same name from ``model/faults/`` and runs it. Each patch removes one of the fixes described below, and the target fails unless the broken model ends in a counterexample. Run it after you change a model, so that you know its checks can still fail.

Port move
---------

``model/port_move.m`` works at the level of messages. It holds the port manager and three lanes. Lanes 0 and 1 move between two 100G ports (``MAP`` = 0x1B) and one 200G port (``MAP`` = 0x13). Lane 2 is a 100G port that no write moves. The environment can write either value at any time, including the value already in force, so writes can arrive at every point of a move.

Each modeled lane stands for its physical lane in ``lane_align`` (contexts and coarse deskew) together with its output lane in ``port_align`` (fine deskew and ``fec_valid``). Between the port manager and each lane there is an ordered channel of three messages in each direction.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Message
     - Direction
     - Stands for
   * - drop valid
     - to lane
     - ``fec_valid`` of the output lane falls
   * - relock request
     - to lane
     - ``lane_relock`` with ``lane_spacing`` of the lane's new port. Carries the port
   * - hunting report
     - to manager
     - ``ctx_locked`` of all four contexts of the lane seen low after the relock request
   * - locked report
     - to manager
     - all four contexts locked. Carries the lane's marker time u (0 or 1)
   * - deskew settings
     - to lane
     - ``lane_coarse_delay`` and the fine delays. Carries D = U - u
   * - applied report
     - to manager
     - the pipeline holds only data under the new settings. In the RTL this is a fixed wait in the port manager
   * - valid
     - to lane
     - ``fec_valid`` of the output lane rises

For every lane that a write moves, the port manager sends drop valid (if the lane is up) and a relock request. Once every lane of a port is locked it computes U as the latest u of the port and sends the settings. Once every lane of the port has reported applied, it sends valid. A lane locks at any time while in hunt, at either marker time, so the settings of a port can change from one move to the next.

A lane treats these messages as errors: drop valid while not valid, a relock request while valid, settings while not locked or still valid, and valid while not locked, still draining or already valid. The port manager treats as errors a hunting report with no relock request outstanding and a locked or applied report in a state that does not wait for it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Kind
     - Meaning
   * - untouched port lost or repeated a symbol
     - assertion
     - Lane 2 delivers the word count minus its delay. While it is valid the delivered index must advance by exactly one per ck_half step
   * - untouched port stays valid
     - invariant
     - ``fec_valid`` of lane 2 never falls
   * - untouched settings never change
     - invariant
     - Lane 2 keeps its port, its lock and its delay
   * - valid only on an aligned port
     - invariant
     - A valid lane with no drop in its channel belongs to its port under the current map, and every lane of that port is locked under that port, settled, and has the delay U - u
   * - lane restarted by a write that does not move it
     - assertion
     - A lane takes a relock request only for a write that changed its port
   * - every move completes
     - liveness
     - From every reachable state, a state can be reached in which every port is up, every channel is empty and every requested move has been taken

The model leaves out the following.

- Time is not modeled. The rule that ``fec_valid`` falls within two ck_half cycles of the write's response is left to the testbench.
- Lanes 3 to 7, ``SPACING`` writes, ``link_up`` and ``link_fault`` are not modeled.
- A lane leaves lock only on a relock request. Lock loss from bad markers or a low ``pma_signal_ok`` is not modeled.
- The moved ports carry no symbols. Their alignment is checked through the settings (D = U - u).
- At most three relock requests of one lane are outstanding. A write that would need a fourth waits until the lane answers.

Lock engine context pipeline
----------------------------

``model/context_pipeline.m`` works cycle by cycle on ck_lane, with ``quarter_phase`` counting the four ck_lane cycles of a ck_quarter period. It holds one lock engine, two physical lanes with two contexts each, the context memory with its context-valid flops, the candidate register on ck_quarter, the ck_lane working registers and the write-back register. The engine's read slot R is chosen at the start, and all four values are checked, so the model covers every engine's slot.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ck_lane cycle
     - Engine
   * - R
     - Reads the context of the candidate, or of the sweep pointer when the candidate register is empty. Forwards its own write when the contexts match. Copies the candidate and the read data into the working registers. Writes back the previous update
   * - R + 1 to R + 3
     - Update (multicycle path). The result is registered at the end of R + 3
   * - R of the next ck_quarter cycle
     - Write-back of this update and read of the next one, in the same cycle

At every ck_quarter edge the candidate register takes a candidate for any of the four contexts, or none, so back-to-back candidates on one context and on both lanes are covered. In a slot with no candidate the engine sweeps the next context in turn and may count a missed marker. In any ck_lane cycle either lane can be cleared (``pma_signal_ok`` low or ``lane_relock`` high), which clears its context-valid flops.

The context is reduced to a counter modulo 4 of the updates applied to it. A candidate adds one, and a sweep adds one when it counts a missed marker. A context whose valid flop is clear reads as hunt (0). For the checks, an update takes effect at its read, and a clear in the same cycle comes after the read. A ghost copy of every context follows that order.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Kind
     - Meaning
   * - read returns a context value that misses or repeats an update
     - assertion
     - The value taken in the read slot, after forwarding, equals the ghost value. This catches a lost, repeated or reordered update
   * - context holds every update applied exactly once
     - invariant
     - Every context with no update in flight holds its ghost value. A write to the wrong context fails here at once
   * - one update in flight
     - invariant
     - The working registers and the write-back register never both hold an update
   * - write back in the read slot of the next ck_quarter cycle
     - invariant
     - The schedule above holds, with no stall
   * - deadlock
     - Rumur
     - Every state has a successor that differs from it

The model leaves out the following.

- The other three engines are not modeled, because their slots only matter for timing.
- The candidate queue and the dispatch register are not modeled. A candidate can arrive at any ck_quarter edge, and a slot that the candidate path holds free for a forced sweep is an edge without one.
- The lock state machine, the marker times and the posted results in the ck_lane holding registers are not modeled. The sweep's missed-marker decision, with the grace of a free or a forced sweep, is a free choice.
- A lane has two contexts instead of four. The pipeline only compares context numbers and lanes, and two contexts per lane give all three relations (same context, same lane, other lane). A run with four contexts per lane had explored 26.6 million states after 240 s without finishing, so it was cut to two.
- ``lane_rst_n`` is not modeled. It also clears the pipeline registers.

Decisions
---------

These rules come from the models and belong in the specification of the port manager and the lock engine.

1. After a map write that moves a lane, the port manager ignores the lane's lock reports and any settle wait already running until it has seen, after that write, all four contexts of the lane out of lock. In the RTL, ``lane_relock`` clears the lane's ``ctx_locked`` bits within a fixed latency, and the port manager ignores ``ctx_locked`` of the lane for that latency after the last write that moved it.
2. A relock request cancels the lane's settle wait. An applied report that arrives before the hunting report is dropped.
3. ``fec_valid`` falls before the relock request reaches the lane, and rises only after every lane of the port has applied its settings and drained the pipeline.
4. A write that leaves a lane's port as it is sends nothing to that lane, also in the middle of a move. A lane that a write moves again restarts from the relock request with the new port.
5. The engine forces hunt on the macro's read data only. Forwarded data is taken as valid, because the forwarded write sets the context-valid flop at the end of the same cycle.
6. The working registers and the write-back register carry a kill bit. It is set when the update's lane is cleared in any cycle from the read slot to the write slot, both included. A killed update writes nothing, is not forwarded and posts no result. A clear wins over a write-back in the same cycle.
7. One level of forwarding (the engine's own last write) is enough, and the engine never stalls.
8. The working copy of the candidate is needed. With the write-back address taken from the ck_quarter candidate register instead, read slots 1 to 3 write the result into the next candidate's context. Only read slot 0 passes, because its three update cycles lie in the ck_quarter cycle of its read.
9. The sweep writes back on every visit, also when nothing changes, and its pointer steps once per sweep slot. The model checks this stricter case.

Results
-------

Run times are wall-clock times of the verifier with four threads. Generating and compiling both verifiers takes about 8 s more, and a clean ``make -C model model`` takes about 16 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - State size
     - Run time
     - Result
   * - port_move
     - 59,656
     - 331,168
     - 215 bits
     - 1.8 s
     - no error, liveness proved
   * - context_pipeline
     - 821,410
     - 4,275,066
     - 68 bits
     - 5.5 s
     - no error

``make -C model model-faults`` ends as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Patch
     - Fault
     - Counterexample
   * - ``port_move.patch``
     - The port manager takes a locked report whatever relock requests are outstanding
     - "deskew settings on a lane that is not locked or still valid"
   * - ``context_pipeline.patch``
     - No forwarding of the engine's own write
     - "read returns a context value that misses or repeats an update"

Counterexamples found while writing
-----------------------------------

The table lists each counterexample that the models gave while they were written. Numbers 1, 3 and 4 are faults of the design as first planned and led to the rules under `Decisions`_. Numbers 2, 5 and 6 were errors of the models. Number 7 comes from a variant that was run to check a rule that the plan already had. The test column says what the testbench must run so that the RTL is checked for the same fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 20 40

   * - No.
     - Counterexample
     - Fix
     - Test
   * - 1
     - ``MAP`` 0x1B to 0x13, and back to 0x1B while lane 1 still waits for its first relock request. Lane 1 locks under the 200G port and reports it. The port manager has already moved lane 1 back and takes the report as the lock of the new 100G port, while the second relock request is still on its way. Deskew and valid would then reach a lane in hunt
     - Decision 1
     - Write 0x13 and then 0x1B again at several points of the move: before lock, just after lane 1's ``LOCKED`` bits are set under the 200G port, after the settings, and during the settle wait. ``fec_valid[1:0]`` must rise only on aligned data of the final map, and lane 2 must deliver every symbol
   * - 2
     - The outstanding relock count of a lane overflowed when map writes came faster than the lane answered. This is a limit of the model, not of the design
     - Bounded to three outstanding requests
     - None
   * - 3
     - After reset, the sweep updates context 0 and a candidate for context 0 follows in the next ck_quarter cycle. Its read takes the forwarded write, but the context-valid flop is still clear, so the read is forced back to hunt and the first update is lost
     - Decision 5
     - After ``lane_rst_n``, place a marker pattern in the payload of one FEC lane shortly after its first marker, so that its engine takes two candidates of that context in consecutive ck_quarter cycles from hunt. The second marker must count in ``BAD_MARKERS`` and restart verify from itself
   * - 4
     - The sweep reads context 0. Lane 0 is cleared in the last update cycle. The write-back in the next read slot sets the context valid again with the value computed before the clear, so the context leaves hunt without a marker
     - Decision 6
     - Sweep a one-cycle low pulse of ``pma_signal_ok`` over the ck_lane cycles after a marker of a locked lane, so that it falls in each of the five cycles from the read slot to the write-back of that marker's update, for lanes of all four engines. All four ``LOCKED`` bits of the lane must clear, and its port must come up again only after each context has gone through verify. Repeat with a map write that moves the lane, so that ``lane_relock`` rises in the same cycles
   * - 5
     - The stream check failed in the first step, because the start state gave the untouched port a last symbol that did not match its delay. This was an error of the model
     - Start state corrected
     - None
   * - 6
     - A liveness check that the pipeline empties failed, because the idle sweep keeps the pipeline busy in every slot. The property was wrong and was removed. The schedule invariant and the deadlock check cover progress
     - Property removed
     - None
   * - 7
     - A variant that takes the write-back address from the ck_quarter candidate register, without the working copy, was run to check the plan. With read slot 1, a candidate for context 2 (lane 1) is followed at the next ck_quarter edge by a candidate for context 0 (lane 0), and the update of context 2 is written into context 0
     - Decision 8 (already in the plan)
     - Back-to-back candidates on lanes 2e and 2e + 1 of one engine in consecutive ck_quarter cycles, including the same context twice in a row, for all four engines. Every context must lock, and ``BAD_MARKERS`` must equal the number of marker patterns that the testbench placed off time
