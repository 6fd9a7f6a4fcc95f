P1: ck_half lost at port buffering
==================================

The first placement of the real design reported a fictitious setup failure of about -2.6 ns on every ck_half register, and no ck_half endpoint at all in the clock summary.

The SDC defined ck_half as the driver of the net that synthesis had named ``fec_ck_half``. ``buffer_ports`` then inserted the output buffer of the forwarded clock port on that net and moved the name, so the generated clock was created on the port buffer, which clocks no register. The ck_half registers were timed as unclocked data.

The fix kept the forwarded-clock nets out of port buffering (``set_dont_touch`` around ``buffer_ports``), and run P4 later replaced the name lookup by kit-cell clock muxes with fixed instance names.

.. list-table::
   :header-rows: 1

   * - Run
     - ck_lane setup WNS at SS (ps)
     - ck_half setup WNS at SS (ps)
   * - P1
     - -38.0 (19 endpoints)
     - not timed
   * - P3
     - +2.1
     - +123.0
