Runs
====

One row for each run of the flow. Setup and hold are the worst slack at SS after placement, with ideal clocks, placement parasitics, 5% derates and 10% on the macros. Hold at FF is before any hold repair, which belongs after the clock tree. Overflow is the global placer's estimate of overflowed routing tiles. No run has reached routing, so there is no DRC count yet. Each run that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - ck_lane setup WNS / TNS (ps)
     - Other clocks, setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - S1
     - 102c12e
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 93,614, 24,278 um2 with macros
     - ``S1-first-synthesis.rst``
   * - S2, S3
     - 102c12e
     - synthesis (``FINE_DEPTH`` 7 and 8)
     - 
     - 
     - 
     - 
     - 
     - 93,740 and 101,209
     - ``S1-first-synthesis.rst``
   * - P1
     - before e8cfe00
     - placement
     - -38.0 / -424.9
     - ck_half not timed
     - +28.4 / -14.4
     - 
     - 
     - 
     - ``P1-lost-ck-half.rst``
   * - P2
     - before e8cfe00
     - detailed placement failed
     - -30
     - 
     - 
     - 2.5%
     - 
     - 269 cells not legalized
     - ``P2-front-end-regions.rst``
   * - P3
     - e8cfe00
     - placement
     - +2.1 / 0
     - ck_half +123.0, ck_quarter +121.5, aclk +473.9
     - +28.5 / -14.3
     - 2.0%
     - 
     - 105,298 placed, 13,842 um2 of cells
     - 
   * - P4
     - clock muxes as kit cells
     - placement
     - -64.1 / -849.3
     - ck_half +64.8, ck_quarter +366.4, aclk +470.0
     - +28.4 / -15.7
     - 2.0%
     - 
     - 105,630 placed
     - ``P4-hunt-timer-path.rst``
   * - P5
     - bd6e14f
     - placement
     - -4.1 / -8.4 (3 endpoints)
     - ck_half +116.6, ck_quarter +100.3, aclk +520.6
     - +26.0 / -15.7
     - 2.0%
     - 
     - 105,368 placed, 13,849 um2 of cells
     - ``P4-hunt-timer-path.rst``
