N9: splitting the ck_lane tree's root net (trial)
=================================================

In F16 the latest ck_lane sink at SS on the routed wires (``g_lane[1].u_coarse_deskew.deskew_data[144]``, 354.8 ps against 350) sits behind the net ``clknet_0_clk_lane``, which spans 256 um with 13 loads (88 fF): the tree builder's two first-level buffers and the eleven copies that the tree stage's long-net split feeds from the input net of the buffers it copies. The stage behind that net took 90.7 ps at SS in F16 and 77.3 ps in F15. N9 tries cutting that net's loads into groups 100 um wide, so that the west and east groups get a copy of ``clkbuf_0_clk_lane`` at their centre, fed from the root buffer's net.

Set-up
------

Commit ``266180c`` on a branch of ``7497066`` (not merged; the branch is not kept) gives ``split_long_clock_nets`` in ``flow/cts.tcl`` a fourth argument that lets it split a net that carries the tree builder's rule, and calls it once after the first split as ``split_long_clock_nets 100.0 100.0 {clknet_0_clk_lane} 1``. The stages to placement were copied from F16's build folder (equal hashes), and ``make grt`` ran from the tree stage at 8 threads (08:55 to 09:21 UTC on 2026-12-25). It was stopped in the first repair session on the global routes.

Results
-------

The tree stage logged ``clknet_0_clk_lane, 313.1 um across, split in 3`` (2 copies), and the root buffer of ck_lane then drove 4 pins rather than 2. ``scripts/clock_report.sh`` at SS on placement estimates of each run's ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, placement estimates
     - N9
     - F16
   * - ck_lane insertion
     - 377.2 ps
     - 358.1 ps
   * - ck_lane skew
     - 72.7 ps
     - 65.3 ps
   * - ck_half insertion
     - 370.0 ps
     - 370.0 ps
   * - worst crossing spread (ck_lane to ck_half)
     - 52.7 ps
     - 49.1 ps
   * - setup, first global route
     - -57.9 ps
     - -47.3 ps

In both runs the latest ck_lane sink on these estimates is lane 7's front-end register ``symbols_2[29]``, not the coarse-deskew register that is latest on F16's routed wires. The two copies hang on the root buffer's net, which also feeds the register tree and the macro branches, so every ck_lane sink below that net came later: the tree stage's ranges of the 6,122 registers behind ``delaybuf_39_ck_lane`` moved from 307.0 to 368.6 ps (F16) to 319.8 to 381.4 ps, while those behind ``delaybuf_36_ck_lane`` moved from 343.0 to 362.6 ps to 324.2 to 343.8 ps. The trial as written is worse, and the split is not in the flow. A split of that net would need a net of its own below the root buffer, so that the other sinks of the root buffer's net keep their load; on these estimates the latest sink of F16 itself (358.1 ps) lies elsewhere, so such a split alone would not bring insertion under 350 ps before routing.
