G1: scan enable across the keep-out
===================================

The first global route of the clock-tree database of run C1 did not finish. It spent over 20 minutes in the router's fifth extra iteration of 50, and was stopped. A probe with three iterations and ``-allow_congestion`` on the same database finished in 47 seconds:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en_buffered3174 has a large fanout of 16052 terminals.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1124399        398527           35.44%             1 /  0 / 44
   M6              993010        212652           21.41%             2 /  0 / 88
   Total          7170447       1821423           25.40%             3 /  0 / 132

Every one of the 44 congestion markers on M2 lay on the scan enable net, in a row of tiles at y = 4 um between x = 158 and 183 um, which is inside the keep-out. The keep-out has routing obstructions on every layer, so those tiles have no capacity and the overflow could not be removed. The scan enable was one net from its port buffer to all 16,052 scan flops and clock gates, and its Steiner tree crossed the keep-out next to the port.

repair_design had left the net alone because the functional constraints hold ``scan_en`` and ``scan_mode`` by case analysis, so the timer sees a constant there. The setup repair after the clock tree now lifts the case analysis on both ports for one ``repair_design``, which buffered five nets with 231 buffers, and sets it again.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Overflow
     - Setup at SS after repair (ps)
   * - C1 database
     - stopped after 20 minutes
     - 132 (probe)
     - not reached
   * - C2 (commit 9b2a8c6)
     - 11 minutes with pin access and repair
     - 0 on every layer
     - +1.1

The shift-mode slew on the buffered net is judged by signoff's electrical check, which was not run at this stage.
