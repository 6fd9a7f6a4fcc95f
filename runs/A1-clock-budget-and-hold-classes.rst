A1: clock insertion budget and hold classes
===========================================

rx_lane_allocator has four clock trees below its clock muxes in ``u_clock_reset``. ck_lane (941.18 ps) enters at its port, passes the scan mux ``u_lane_mux``, a root buffer and two trunk delay buffers, and fans out to 9,227 flops and the 14 clock pins of the 11 macros. ck_half and ck_quarter start at the divider flops, which hang on the ck_lane root net, and pass their own muxes and root buffers. aclk has a tree of three levels. This record measures where the insertion delay of run D2 goes, stage by stage, and which hold misses the tree left before any repair. Every figure comes from OpenROAD with one corner loaded and clocks propagated.

Insertion budget
----------------

``scripts/clock_budget.tcl`` reads ``final.odb`` of D2 with the SPEF of its corner from ``views``, the func-mode SDC, and prints the clock path of the worst and the median sink of each domain from ``report_path -format full_clock_expanded``. Each row is one stage: the cell delay, the wire delay to the next stage, the fanout, the half-perimeter of the stage's output net, the slew at the next pin and the arrival there. The script fails when ``report_path`` and its own arrival search differ by more than 0.02 ps at a sink.

Late arrivals at the sinks, in ps:

.. list-table::
   :header-rows: 1

   * - Sink
     - SS
     - FF
   * - ck_lane, worst flop
     - 409.8
     - 279.4
   * - ck_lane, median flop
     - 362.9
     - 234.0
   * - ck_lane, worst macro (``g_lane[5].u_coarse_deskew.u_ram``)
     - 422.2
     - 291.5
   * - ck_half, worst flop (``u_port_manager.held_time[54]``)
     - 428.1
     - 283.6
   * - ck_half, median flop
     - 391.3
     - 252.4
   * - ck_quarter, worst flop
     - 357.4
     - 219.0
   * - ck_quarter, median flop
     - 355.3
     - 216.5
   * - aclk, worst / median flop
     - 157.1 / 154.6
     - 97.9 / 94.2

The path to the worst ck_lane macro at SS shows where the budget goes:

.. code-block:: text

   stage         instance                     cell                  fanout span_um cell_ps wire_ps slew_ps arrival
   port          ck_lane                      in                        1    55.6   23.00    0.00   47.50   23.00
   scan mux      u_clock_reset.u_lane_mux     AO22x2_ASAP7_75t_L        3     5.7   41.35    0.53   35.62   64.88
   root buffer   clock_root_lane5581          BUFx16f_ASAP7_75t_SL      1    26.1   22.27    1.25   11.39   88.40
   trunk delay   clock_root_delay_25585       BUFx4_ASAP7_75t_SL        1     0.8   21.81    0.04   10.68  110.26
   trunk delay   clock_root_delay_15584       BUFx4_ASAP7_75t_SL        2    55.0   34.52    1.74   38.35  146.52
   tree delay    delaybuf_16_ck_lane          BUFx16f_ASAP7_75t_SL      1    11.5   22.80    1.19   11.73  170.51
   level 1       clkbuf_regs_0_ck_lane        BUFx16f_ASAP7_75t_SL      1     5.2   17.31    0.60    9.02  188.42
   level 2       clkbuf_0_clk_lane_regs       BUFx16f_ASAP7_75t_SL      2    70.7   20.03    4.26   22.26  212.71
   level 3       clkbuf_1_1_0_clk_lane_regs   BUFx16f_ASAP7_75t_SL      2    43.2   21.18    5.15   20.59  239.04
   level 4       clkbuf_2_3_0_clk_lane_regs   BUFx16f_ASAP7_75t_SL      2    16.3   20.66    2.86   15.05  262.57
   level 5       clkbuf_3_7_0_clk_lane_regs   BUFx16f_ASAP7_75t_SL      6   121.2   21.45   45.91  139.44  329.94
   level 6 leaf  clkbuf_split_57              BUFx16f_ASAP7_75t_SL      7    65.7   36.96   11.01   47.46  377.91
   macro buffer  clock_macro_5                BUFx16f_ASAP7_75t_SL      1    22.6   26.45   17.83   45.97  422.18

The port and its driving cell take 23 ps, the scan mux 41 ps and the trunk 82 ps before the first tree level. The level 5 net ``clkbuf_3_7_0_clk_lane_regs`` spans 121 um and adds 46 ps of wire and a 139 ps slew, which slows the leaf behind it by another 15 ps. The worst ck_lane flop is behind the clock gate of ``g_pending[19]``, whose gated net spans 165 um (36 ps of wire, 111 ps slew). The median ck_lane flop takes seven tree levels and no long net.

Sinks of each domain by tree level, counting the clock-tree buffers below the root and trunk (``clkbuf_*``, ``clock_inner_*``, ``clock_macro_*``). Clock gates are not counted as levels, and the figures are the same at both corners:

.. list-table::
   :header-rows: 1

   * - Domain
     - Level
     - Flops
     - Flops behind clock gates
     - Macro clock pins
   * - ck_lane
     - 5 / 6 / 7
     - 0 / 0 / 5,291
     - 2,396 / 1,540 / 0
     - 0 / 0 / 14
   * - ck_half
     - 5 / 7
     - 0 / 6,130
     - 352 / 0
     - 0
   * - ck_quarter
     - 2
     - 148
     - 0
     - 0
   * - aclk
     - 3
     - 107
     - 0
     - 0

The two divider flops are on the ck_lane root net, at level 0. The arrival search times 9,254 ck_lane sinks, 11 more than the walk below the mux finds.

Hold classes before repair
--------------------------

``scripts/hold_classes.tcl`` reads ``4_1_cts_shift.odb`` (the trees and the shift-mode balancing, before any repair) with placement parasitics and the clock wires on M5, as ``flow/cts.tcl`` sets them. It groups every endpoint under zero hold slack by launch and capture clock, endpoint kind and unit (the first two levels of the instance path), and gives the latencies and data delay of each class's worst path. In shift mode it reads a run-time copy of the register libraries, written under ``analysis/liberty``, without the condition on the clock gates' CLK to GCLK arcs, as ``flow/eco.tcl`` does.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Endpoints
     - Total (ps)
     - Worst (ps)
     - Scan input
     - Flop data
     - Macro input
     - Other
   * - func, FF
     - 3,593
     - -94,480
     - -201.8
     - 859
     - 1,024
     - 1,640
     - 70 output ports
   * - func, SS
     - 1,261
     - -24,598
     - -287.5
     - 234
     - 839
     - 188
     - 0
   * - shift, FF
     - 3,791
     - -122,273
     - -201.8
     - 859
     - 1,274
     - 1,651
     - 6 removal, 1 clock-gate enable
   * - shift, SS
     - 1,372
     - -60,997
     - -287.5
     - 235
     - 943
     - 188
     - 6 removal (-99.8)

At SS in func mode, the clock pairs are ck_lane to ck_lane (1,218 endpoints), ck_quarter to ck_lane (30, -33.3 ps), ck_half to ck_half (7), ck_half to ck_lane (2) and ck_lane to ck_quarter (4). At FF ck_lane to ck_lane has 3,236 endpoints. The worst lines at SS:

.. code-block:: text

   launch   capture  kind             unit                        count   worst launch capture  skew  data
   ck_lane  ck_lane  flop scan input  u_lane_align.g_lane[3]          1  -287.5   71.2   403.1  331.9  50.5
   ck_lane  ck_lane  flop scan input  u_lane_align.u_candidate_path  66  -282.7   71.2   399.4  328.2  48.1
   ck_lane  ck_lane  flop data        u_lane_align.g_lane[0]        100   -40.9      -   412.5      -     -
   ck_quarter ck_lane flop data       u_lane_align.g_engine[3]       19   -33.3  332.0   432.1  100.1  70.3
   ck_lane  ck_lane  macro input      u_lane_align.g_lane[5]        111   -28.9  336.4   442.7  106.2  93.6

The two worst classes are the scan chain successors of the divider flops. Those flops are clocked from the ck_lane root (71 ps at SS) and their scan outputs reach flops at the leaves (400 ps), so the skew is the whole tree. OpenSTA times the scan inputs in func mode too, although ``scan_en`` is held at 0. In shift mode the same two paths are the worst, with 362 ps of skew on scan_clk. The front-end ``pin_register`` flops (100 in each lane) miss hold at their data inputs from ``pma_data``, whose input delay counts from the mean ck_lane arrival, against a capture latency of about 410 ps at SS. A launch latency of "-" marks a port launch.

After the hold repair at FF in func mode (``4_3_cts_hold.odb``), no endpoint is under zero at FF in func mode, and the database holds 12,897 cells named ``hold*``, where ``4_2_cts_setup.odb`` has none. In shift mode at FF, 1,164 endpoints are still under zero (-16,063 ps in all, worst -79.4 ps). These are the ones that the func-mode repair cannot see: the removal checks of the reset synchronizers (6, -79.4 ps), data inputs clocked apart by the balanced scan legs (1,143, worst -75.2 ps at ``u_axi_bridge_half.u_request_sync.first_stage`` with 115 ps of skew, and 144 in ``u_register_block``), 14 macro inputs and one clock-gate enable. The scan inputs of the divider flops' successors no longer miss.

Cells by kind
-------------

Cells of each database by kind. Hold buffers are the cells named ``hold*``, clock tree cells those named ``clkbuf_*``, ``clkload*``, ``clock_*``, ``delaybuf*`` and ``scan_leg_*``, and repair buffers every other buffer or inverter that the flow added (``wire*``, ``load_slew*``, ``rebuffer*``, with the scan and select buffers of the netlist). Physical cells are taps, fillers and decaps.

.. list-table::
   :header-rows: 1

   * - Kind
     - 4_1_cts_shift
     - 4_2_cts_setup
     - 4_3_cts_hold
     - final
   * - Flops
     - 15,966
     - 15,966
     - 15,966
     - 15,966
   * - Clock gates
     - 109
     - 109
     - 109
     - 109
   * - Macros
     - 11
     - 11
     - 11
     - 11
   * - Clock tree cells
     - 1,464
     - 1,464
     - 1,464
     - 1,464
   * - Hold buffers
     - 0
     - 0
     - 12,897
     - 20,397
   * - Repair buffers
     - 2,395
     - 2,639
     - 2,639
     - 3,874
   * - Port buffers
     - 2,621
     - 2,621
     - 2,621
     - 2,621
   * - Netlist buffers and inverters
     - 20,505
     - 20,505
     - 20,505
     - 20,505
   * - Other logic
     - 57,612
     - 57,612
     - 57,612
     - 57,612
   * - All but physical
     - 100,683
     - 100,927
     - 113,824
     - 122,559

Hold buffers are a sixth of the final block. 12,897 come from the func-mode repair after the tree, and the other 7,500 from the shift-mode repair after it and the repairs on the global routes, which were not counted apart here.

Scan enable slew at FF
----------------------

Sign-off on D2b found 36 scan-enable pins over the 320 ps slew limit at FF and none at SS. Both corners' Liberty give the SE pins the same limit (``max_transition : 320`` and ``default_max_transition : 320`` in every SEQ library), and the tree is the same, because both SPEF files come from the same routed wires. The cause is the load, not the limit. The SE pin of an SDFHx1 is 1.05 fF at SS and 1.20 fF at FF (14% more), and each leaf net of the scan enable carries 60 to 90 SE pins over about 30 um. On these nets the slew at the far pins is set by the wire's resistance and the load, not by the driver, so the larger pin capacitance raises it at FF although the driver itself is three times faster:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Loads
     - Driver slew SS / FF (ps)
     - Worst load slew SS / FF (ps)
     - Pins over 320 ps at FF
   * - ``net5633`` (``wire5650``, BUFx24_ASAP7_75t_R)
     - 86
     - 74.7 / 22.6
     - 319.4 / 335.8
     - 22
   * - ``net5790`` (``wire5807``, BUFx24_ASAP7_75t_R)
     - 66
     - 61.5 / 17.7
     - 318.4 / 334.4
     - 14

At FF, ``report_net`` gives ``net5633`` 83.4 to 103.3 fF of pin capacitance against 12.7 fF of wire, so the pins are most of its load. These two nets hold all 36 pins, which matches sign-off's count and its worst pin (335.8 ps at ``fec_data[1534]``). At SS the same nets are within 1 to 2 ps of the limit. Splitting each of them in two, or a tighter slew target on the scan enable in the repair at global route, would clear both corners.

Commands
--------

From the worktree, with OpenROAD on 3 threads, one session at a time. Reports and logs are in ``/var/cache/skeena-build/analysis``:

.. code-block:: shell

   CORNER=SS openroad -no_init -no_splash -threads 3 -exit scripts/clock_budget.tcl   # clock_budget_SS.txt
   CORNER=FF openroad -no_init -no_splash -threads 3 -exit scripts/clock_budget.tcl   # clock_budget_FF.txt
   HOLD_DB=4_1_cts_shift CORNER=SS MODE=func openroad -no_init -no_splash -threads 3 -exit scripts/hold_classes.tcl
   HOLD_DB=4_3_cts_hold CORNER=FF MODE=func openroad -no_init -no_splash -threads 3 -exit scripts/hold_classes.tcl
   HOLD_PART=count HOLD_DB=final openroad -no_init -no_splash -threads 3 -exit scripts/hold_classes.tcl

Databases: ``final.odb`` with ``views/rx_lane_allocator_{SS,FF}.spef`` for the budget and the scan enable, ``4_1_cts_shift.odb`` and ``4_3_cts_hold.odb`` with placement parasitics for the hold classes, and each database named in the cell counts.

Not measured
------------

- ``5_1_grt.odb`` was not classified. The hold classes at SS on ``4_3_cts_hold.odb`` were not run, within the time of this run.
- The first FF session in func mode on ``4_1_cts_shift.odb`` ran before the launch latency was read from the launching register's clock pin, so its classes have the capture latency only. Its counts and slacks are complete.
- Net lengths are the half-perimeter of each net's pins. ``dbWire getLength`` returns a bare pointer in Tcl, so the routed length was not read.
- The SPEF leaves 631 drivers unannotated (``report_parasitic_annotation``). They were not listed. Every clock stage in the tables has its wire delay.
- The scan enable's cause rests on the Liberty pin capacitances and the slews above. No run at FF with the SS pin capacitances was made to isolate it.
