S1: first synthesis at full size
================================

The first synthesis of the whole RTL (ORFS with the slang reader, slow corner, LVT, RVT and SLVT in that order, no adder map) gave far more cells than the plan's 52,000, at a standard-cell area only about a quarter above the plan's.

.. code-block:: text

   93614 2.43E+04 cells
   Chip area for module '\rx_lane_allocator': 24277.671740
   15938 DFFHQNx1   14002 NAND2x1   11884 OA211x2   11510 INVx1   9125 BUFx2

The cause is the mux trees. ASAP7 has no 2:1 mux cell, so the crossbar's 1,760 eight-way selects, the fine deskew selects and the front ends' 10:1 shifters map to NAND2, OA211 and inverters, two to three cells per mux input. ABC's delay script adds about 9,000 buffers on top. The plan counted about one cell per mux input. The flops (15,938) match the plan's registers. Nothing was removed to reach a size: the count stands, below the specification's ceiling of 104,000 synthesized cells.

``FINE_DEPTH`` was then synthesized at 7 and 8 (runs S2 and S3) with ``VERILOG_TOP_PARAMS``, to choose the value nearest 52,000 as the plan asks.

.. list-table::
   :header-rows: 1

   * - Run
     - ``FINE_DEPTH``
     - Cells
     - Area with macros (um2)
   * - S1
     - 6
     - 93,614
     - 24,278
   * - S2
     - 7
     - 93,740
     - 24,386
   * - S3
     - 8
     - 101,209
     - 25,098

``FINE_DEPTH`` stays at 6, the smallest legal value and the nearest to 52,000. It tolerates one FEC-lane symbol of transmitter skew within a physical lane, which the bench run ``fine_depth`` checks. Depth 7 costs almost nothing because synthesis shares its select logic with depth 6, while depth 8 widens every select to a nine-way mux.
