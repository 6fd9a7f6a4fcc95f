P2: placement regions for the front ends (failed)
=================================================

The placement picture of P1 showed the front ends drawn north toward the crossbar, away from their PMA pins, so exclusive regions were tried for the eight front ends in the south band and for the lane channels.

The global placer did not converge with all regions (GPL-0305). With the front-end regions alone it ran 736 s, the placer's overflow estimate rose to 2.5% of the tiles, and detailed placement stopped with DPL-0036, unable to legalize 269 cells. The logs of this run were not kept, so only these figures from the run's notes remain.

The south band is 40 um tall and the eight front ends hold about a third of the standard-cell area, so the regions were too small for their cells together with the repair buffers. The regions were removed. The front ends' input registers still sit under their pins, because the pins pull them there, while their compare and gather logic moves north. This leaves the south band lightly used, which is open for the next floorplan iteration.

.. list-table::
   :header-rows: 1

   * - Run
     - ck_lane setup WNS at SS (ps)
     - Overflowed tiles
     - Result
   * - P2
     - -30
     - 2.5%
     - DPL-0036, 269 cells unplaced
   * - P3
     - +2.1
     - 2.0%
     - legal
