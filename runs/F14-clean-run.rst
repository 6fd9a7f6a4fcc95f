F14: the clean run of the mended RTL
====================================

F14 is one ``make signoff SIGNOFF_FLAGS="--record"`` in a fresh clone of commit ``9f9e92d``, with ``build/`` linked to an empty folder under ``/var/cache`` and no swap (15 cores, 47 GiB), started at 17:24:19 UTC on 2026-12-24. Its RTL carries the three mends of ``25a61fa`` to ``aa21630``, the timing changes of ``7de56be`` and ``a90fa9d``, and the local copies of ``half_phase`` of ``3f59287``; its flow is that of ``82f41fa``. It is the candidate run of release 1.1.

What ran beside it: ``signoff run --only lock,design,bench,faults`` on the same RTL (finished at 17:35 UTC), two hand runs of the global-route retry on trial N7's database at 4 threads (runs/N1-mended-rtl-trials.rst), and the CI rehearsal of ``b9f146d`` (842 s, passed), all before its detailed route began. Nothing ran beside the detailed route.

Stages to the global routes
---------------------------

98,837 synthesized cells (N7 98,945). Synthesis took 3 min, synthesis to the clock trees 24 min and the global-route stage 26 min at 8 threads (databases written at 17:27, 17:48 and 18:14 UTC). Worst setup and hold in func mode, as the flow's logs give them (SS unless the row names FF):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
   * - Tree stage, after setup repair
     - -6.0
     - -36.5
   * - Tree stage, after hold repair at FF
     - +296.1 (FF)
     - +3.6 (FF)
   * - First global route
     - -37.8
     - -34.0
   * - After the first repair round
     - +5.5
     - +3.8
   * - After the last round (SS, func)
     - +9.5
     - +24.9

The first global route had no overflow on any layer (30.4% of all resources). No repair session needed the retry after a router error. In N7 the same points read -15.5, -133.1 and -58.3 ps of setup.

Detailed route, sign-off and own checks
---------------------------------------

Still running when this record was first written; the figures follow when the run ends.
