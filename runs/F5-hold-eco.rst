F5: the clock-leaf hold ECO on F4's routed database
=================================================

F5 is run F4's build folder taken on from its ECO stage. F4 left one hold path 0.9 ps under zero at FF in both modes, from ``u_lane_align.u_word_timer.word_time_high_less[14]`` into ``wdata_in[27]`` of the candidate queue's register file. The ECO's own timing saw the same figure (``eco: FF-func left -0.9``). Sign-off's extraction and the ECO's are the same, so the ECO did not miss the path. It could not mend it, because every cell on the path's data part was already of the slowest flavour: ``hold16258`` (BUFx2, R), ``_106975_`` (AND2x2, R), ``_106976_`` (AOI21x1, R) and the launching register (SDFHx1, R).

Trial on sign-off's parasitics
------------------------------

A session of its own read F4's ``final.odb``, sign-off's FF libraries and ``parasitics/FF.spef``, and the functional SDC. It slowed ``clkbuf_leaf_43_clk_lane_regs``, the BUFx16f that drives the launching register and 29 other clock pins of the candidate path and the word timer, first to L and then to R:

.. code-block:: text

   leaf flavour   hold at wdata_in[27]   worst hold into the leaf's registers   worst setup at FF from / into them
   SL (F4)             -0.9 ps                      -                                   -
   L                   +0.6 ps                   15.2 ps (SI)                     427.7 / 453.0 ps
   R                   +3.5 ps                   15.4 ps (SI)                     424.3 / 455.8 ps

The leaf's registers have at least 29.5 ps of setup slack at SS in func mode (``eco_guard.txt``, least at ``grant[6]``), so the leaf's guard holds.

The change (commits ``fa519d0`` and ``1fbff87``)
--------------------------------------------------

``flow/eco.tcl`` gets one more step in each hold round. After the data-path passes, for each endpoint still under the margin it finds the clock buffer that drives the launching register's clock pin. That buffer must drive only clock pins, and every cell on the leaf must have a setup guard of 25 ps or more. It then slows the buffer one flavour at a time while the endpoint's hold improves, every cell on the leaf keeps 5 ps of hold at its data inputs, and no slew or load violation is added. The setup check at SS puts such a swap back when a path that it launches misses setup. The first version (``fa519d0``) took the path's startpoint, which is the register's output, for its clock pin, and swapped nothing. ``1fbff87`` takes the register's input on the clock network.

The run
-------

``make build/flow/7_eco.odb`` and then ``make signoff SIGNOFF_FLAGS=--record`` at commit ``fa6dfe8``, in a copy of F4's build folder. Since the content of ``flow/eco.tcl`` had changed, the extraction, the six rounds and the check ran again. Nothing before ``6_final.odb`` ran again. The views ran again because their scripts had changed (``scripts/forwarded_edges.py``). Times: extraction 186 s; rounds 163, 122, 117, 102, 117 and 112 s; check 136 s; final 25 s; GDS 38 s; views 359, 349 and 361 s at SS, TT and FF. The ``signoff run`` took 12:54 to 14:11 UTC beside the own checks.

.. code-block:: text

   eco: FF-func pass 3: 1 endpoints under the margin, 0 mended, 46 swaps in all
   eco: FF-func clock leaf clkbuf_leaf_43_clk_lane_regs BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L (30 clock pins): -0.9 to 0.6 at u_lane_align.u_candidate_path.u_queue.u_macro/wdata_in[27]
   eco: FF-func 1 clock leaf swaps
   eco: 71 cells swapped by the rounds
   eco: 0 swaps put back on paths that missed setup

The step stopped at L. Sign-off's parasitics had given +3.5 ps at R, but the step put the R swap back on one of its three tests (hold at the leaf's data inputs, electrical, or the endpoint's gain), and it does not log which. It was not looked into, because L already meets hold.

Sign-off
--------

``signoff run`` (through ``make signoff``): **SIGNOFF FAIL**, 28 checks passed. slack failed on nothing but the two pending rows of the 0.9 ps miss (``nothing fails under the pending row``). Every slack item passes:

.. code-block:: text

   setup/func/SS   +9.2 ps   grant[6] to the candidate queue's wdata_in[19]   (F4 +13.5 ps)
   hold/func/FF    +0.6 ps   word_time_high_less[14] to wdata_in[27]          (F4 -0.9 ps)
   hold/func/SS    +27.3 ps   hold/func/TT +14.8 ps
   hold/shift/FF   +0.04 ps  axi_awvalid to u_axi_slave.state[2]
   hold/shift/SS   +9.1 ps   hold/shift/TT +6.9 ps
   setup at TT and FF, and in shift mode: +211.4 ps and more

Setup at SS lost 4.3 ps on ``grant[6]``, one of the leaf's registers, and is still met. The rows were then removed from ``signoff/pending``. Power is 125.394 mW at TT on the workload, the static drop is 2.84% on VDD and 2.68% on VSS, DRC has no marker in a judged rule (73,193 in 19 stock rules), and LVS passes. Own checks: check-final passes (SLVT 8.6%, utilization 50.7%). The scan shift passes on 16 chains, and the broken chain fails. The four-state simulation passes, and fails without reset. The reset-glitch sweep passes. The clock report gives F4's figures to 0.1 ps, with insertion missed at SS only (ck_lane 423.6 ps, ck_half 432.6 ps). The timing model passes at SS, TT and FF (worst 21.57 ps pessimistic at SS, ``fec_data[307]``). The pin order is unchanged, and the layout picture drawn from F5's GDS equals F4's byte for byte.

Release run
-----------

With the two rows removed (commit ``849d0d2``), ``signoff run signoff/rx_lane_allocator.toml -j 8 --release --out build/signoff-release`` ran on F5's database from 14:13 to 15:25 UTC:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rx_lane_allocator: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own rows for the clock insertion targets stay in ``signoff/pending``. ``signoff`` does not judge them, and the release bars did not count them as open.
