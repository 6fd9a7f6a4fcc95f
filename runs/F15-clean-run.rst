F15: the clean run with M5 pairs at the centre row ends
=======================================================

F15 is one ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``c5ea25b``, with ``build/`` linked to an empty folder under ``/var/cache`` and no swap (15 cores, 47 GiB), started at 20:38:08 UTC on 2026-12-24. It is F14's RTL and flow with two changes: the M5 pairs inside the row ends beside the centre column's macros (``c5ea25b``, for F14's IR miss) and the global-route retry that leaves setup repair out (``9de0793``), which F15 did not need. The CI rehearsal of ``c5ea25b`` ran beside its synthesis and placement and passed in 823 s.

Stages to the global routes
---------------------------

Placement and the clock trees gave the same figures as F14 (-6.0 ps after the tree stage's setup repair, +3.6 ps of hold at FF after its hold repair), since the new straps change neither. The global routes did not: the first read -53.3 ps at SS (F14 -37.8), the first repair round -7.7 ps (F14 +5.5), and the last round -6.1 ps (F14 +9.5), with hold met in every round and no overflow (30.5% of all resources). The stage ended at 21:28 UTC.

Read on the last global-route database with global-route parasitics, two endpoints are under zero, both in the word timer's 24-bit ``word_time_next`` add, from its local copy of ``half_phase``: bit 23 at -6.3 ps and bit 22 at -1.2 ps. The ECO after the detailed route has a setup step that swaps cells on such paths.

Detailed route, sign-off and own checks
---------------------------------------

The detailed route reached no marker in its 8th pass, as F14's did, at about 22:47 UTC (pin access from 21:31). The machine's used memory peaked at 36.8 GB (sampled every 20 s). Nothing else ran beside it.

.. code-block:: text

   pass        0     1     2    3   4  5  6  7
   markers 38475  5510  3685   80  12  8  8  0

The ECO's first round (FF, func mode) found 28 slew and capacitance violations on the routed database before its swaps and 28 after them (F14: none), made 191 swaps and 7 clock leaf swaps, and left the worst setup at FF at +367.4 ps. Which nets they are was not looked at. The rest of the ECO, the views, sign-off and the own checks were still running when this record was last written, so F15 has no verdict here. Its build folder under ``/var/cache`` holds every stage up to the detailed route, and ``make signoff`` in a checkout of ``c5ea25b`` linked to it runs again from the first stage whose inputs are not there.
