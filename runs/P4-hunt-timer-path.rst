P4: the hunt timer path after the clock mux change
==================================================

P4 reran the flow after the clock muxes became kit cells with fixed names (so that the constraints find ck_half and ck_quarter by instance, not by a net name that synthesis and port buffering can move). The synthesized netlist changed by a few hundred cells, and ck_lane setup at SS fell from +2.1 ps (P3) to -64.1 ps, outside the 5% of the period that placement may miss by.

.. code-block:: text

   clock          corner check      wns_ps       tns_ps    failing
   ck_lane        SS     setup       -64.1       -849.3         22
   ck_half        SS     setup        64.8          0.0          0

   [INFO RSZ-0099] Repairing 104 out of 104 (100.00%) violating endpoints...
   0* ... -331.235 ... u_lane_align.g_lane\[6\].u_front_end.offset_select\[8\]$_SDFFE_PP0P_/D

Every failing endpoint was the bit-offset or hunt-count register of a front end. The path runs from the symbol registers through the unregistered compare of the newest symbols (``hit_3``, ``hit_number``), the marker-start AND (``mark_now``), the OR of the word's 20 marks into ``marker_seen``, and the 22-bit compare of the hunt count, all in one ck_lane cycle. P3 had met it by 2 ps, so any change of the netlist could break it.

The fix registers ``marker_seen`` as a flag that collects marks until the next ``half_phase`` update of the hunt timer. The timer now sees a mark up to two cycles later, which moves a bit-offset step by at most 20 symbols against a timeout of 4S + 640. The interface states the step window as 4S + 640 to 4S + 680 symbols. Run P5 checks the result.
