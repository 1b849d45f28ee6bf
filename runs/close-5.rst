=======================================================================================================
close-5: both partitions from synthesis again, and the repair's routing step with lengthened held wires
=======================================================================================================

Both partitions ran from synthesis at commit 8fb5798 on a build folder that
started empty (close-4's databases were lost with their machine): four
threads up to global routing, then six threads for the hub and ten for the
bank, side by side, with ``make build/srf_hub/views.done`` and
``make build/srf_bank/views.done``. The figures are from the stage logs
(``SUMMARY`` lines of the repair stage, the router's and the stage's own
elapsed time and peak memory). The repair's routing step did not finish on
either partition, so there is no final report, views or sign-off run.

Detailed routes
===============

.. list-table::
   :header-rows: 1

   * - Level
     - Threads
     - Faults after the router
     - Wall time
     - Peak memory
   * - ``srf_hub``
     - 6
     - 0
     - 1 h 30 min
     - 14.1 GB
   * - ``srf_bank``
     - 10
     - 0
     - 1 h 35 min
     - 16.3 GB

Routed timing and repair
========================

The repair stage timed each routed database in the sign-off modes on its
extracted parasitics, then repaired it on estimated parasitics for the
changed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``srf_hub``
     - ``srf_bank``
   * - Routed: setup at the slow corner (TNS)
     - +40.3 ps (0)
     - -51.2 ps (-860.8 ps)
   * - Routed: hold at the fast corner
     - +0.4 ps
     - -1.5 ps
   * - Routed: pins over the 320 ps slew limit
     - 412 (worst 475.1 ps)
     - 303
   * - Routed: register clock latest and mean, slow corner
     - 321.1 ps, 286.4 ps
     - 356.0 ps, 309.1 ps
   * - Repaired (estimated): setup slow, hold fast, slew pins
     - +40.3 ps, +10.0 ps, 0
     - +11.5 ps, +10.0 ps, 0
   * - Cells added, resized; nets to route
     - 137, 4; 264
     - 457, 21; 910

The hub's routed setup (+40.3 ps) against close-3's +37.2 ps and the bank's
(-51.2 ps) against close-3's -38.6 ps are on the same flow apart from the
hub's tighter clock leaves and the bank's mended scan reorder.

Repair routing with lengthened held wires
=========================================

8fb5798 routes the changed nets in the cropped design with every other
nearby wire held as a special wire, each held segment on M2 to M6 drawn
longer at both ends by the end-of-line and corner distances. Its first
routing attempt on each partition:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``srf_hub`` (264 nets, 30,692 held)
     - ``srf_bank`` (938 nets, 25,237 held)
   * - 0 to 3
     - 2,030, 375, 298, 54 faults
     - 3,282, 557, 355, 52 faults
   * - 4, 5 (guide tiles)
     - 48, 48
     - 37, 37
   * - 6 (stubborn tiles)
     - 45 at 90%, then the process was ended by the kernel's out-of-memory
       killer at 26.9 GB
     - 33.4 GB at 60%; the attempt ended after its 8 passes with faults
       against 5 held nets, which the second attempt (943 nets)
       routed too; that attempt was stopped in its track assignment so that
       the run ended before this record; the first attempt's last count was
       not kept, since each attempt of a pass writes the same log

In close-3's form, without the lengthening, the first attempt ended with 7
(hub) and 11 (bank) faults after its 8 passes. The lengthened ends leave
four to seven times as many faults after the guide tiles passes, and the
stubborn tiles pass, whose windows are larger, grew to 26.9 GB (hub) and
33.4 GB (bank) where the full detailed routes peaked at 14.1 and 16.3 GB. The
two partitions' repair routing side by side took more than the machine's
47 GB. Which held shapes the remaining faults lie against, and why the
stubborn tiles pass takes that much memory with the lengthened shapes,
was not read in this run.

What follows from it
====================

- The two partitions' repair routing must not run side by side in this
  form; the next run routes them one after the other, or caps the router's
  pass count before the stubborn tiles pass.
- Each routing attempt of a pass writes the same log
  (``5_4_eco_route_N.log``), so a later attempt hides an earlier one's
  counts; the attempts need logs of their own.
- Whether the lengthening clears the corner-spacing and end-of-line faults
  that signoff-4 and signoff-5 found is not yet known: no attempt ended.
