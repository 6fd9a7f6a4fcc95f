N8: clock nets at twice the width, to the global routes
=======================================================

F16 failed sign-off on clock slew at TT and its own clock report on ck_lane skew and insertion at SS, each by a few picoseconds, on the same trees on which F15 met them with 10 to 16 ps to spare (runs/F16-clean-run.rst). Most clock nets were routed on M2 to M4 alone in F14, F15 and F16, so their resistance follows each detailed route. N8 tries the first remedy: every clock net carries a non-default rule of twice the default width on M2 to M7 from the global route on.

Set-up
------

Commit ``49cc21b`` on the branch ``clock-ndr`` (not on main) adds to the global part of ``flow/route.tcl``, ahead of pin access, ``create_ndr -name clock_double_width`` with widths of 0.036, 0.036, 0.048, 0.048, 0.064 and 0.064 um on M2 to M7 and default spacing, and ``assign_ndr -ndr clock_double_width -all_clocks``. Everything else is F16's flow. The stages to the clock trees were copied from F16's build folder, whose inputs they share, and ``make grt`` ran from the global route at 8 threads (03:32 to 03:48 UTC on 2026-12-25), beside a CI rehearsal.

Results on the global routes
----------------------------

1,467 nets carry the rule after the global-route rounds, and 24 of the 1,491 clock nets do not (nets that the rounds made after the assignment). No layer overflows.

.. list-table::
   :header-rows: 1

   * - Global routes
     - N8
     - F16
   * - setup at SS, first global route
     - -29.5 ps
     - -47.3 ps
   * - setup at SS, after the rounds
     - +8.1 ps
     - -6.3 ps
   * - hold at SS, after the rounds
     - +28.6 ps
     - +21.3 ps
   * - scan-enable split (FF, shift mode)
     - 224 buffers
     - 223 buffers
   * - wire length of the first global route
     - 1,306,440 um
     - 1,362,926 um
   * - total usage, first global route
     - 29.3%, no overflow
     - 30.5%, no overflow

The global route's clock parasitics come from ``set_wire_rc -clock -layer M5``, which does not see the rule's width, so these figures cannot show the effect on clock slew. The setup gain is not explained by the rule and may be route noise; it was not looked into.

Not run
-------

The detailed route, which decides whether the rule helps (leaf resistance) or hurts (pin access, markers, router memory), was not started, because it could not end before the session's end. The 24 clock nets made after the assignment would need the rule too. The global-route database is in N8's build folder under ``/var/cache``, from which ``make signoff`` in a checkout of ``49cc21b`` would start at the detailed route.

Not continued
-------------

The technology LEF allows only listed widths on M2 to M7 (``LEF58_WIDTHTABLE``: 0.018, 0.09 and wider on M2 and M3, 0.024, 0.12 and wider on M4 and M5, 0.032, 0.16 and wider on M6 and M7), and N8's widths of 0.036, 0.048 and 0.064 um are none of them. N8 was not routed in detail, and the branch is not merged. Its successor in the flow (commit ``2fedd0c``) gives every clock net twice the default spacing at the default width, the rule that the tree builder already gives its root and trunk nets, and run F17 is the first to use it.
