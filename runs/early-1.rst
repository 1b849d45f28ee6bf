=====================================
early-1: early sign-off of every level
=====================================

``signoff run signoff/LEVEL.toml --early`` ran on each level's placed
database (``build/LEVEL/results/3_place.odb``): the partitions of place-1 and
the top of place-2 with scan stitched through the partitions. Each run judges
the lock, the constraints in both modes, the exceptions and the tap rule,
with ideal clocks and no parasitics. Its best verdict is SIGNOFF PARTIAL.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Timed endpoints
     - Exceptions
     - Run time
   * - ``srf_bank``
     - SIGNOFF PARTIAL, 5 of 5 groups passed
     - 23,743
     - 1
     - 75 s
   * - ``srf_hub``
     - SIGNOFF PARTIAL, 5 of 5 groups passed
     - 50,391
     - 1
     - 198 s
   * - ``srf``
     - SIGNOFF PARTIAL, 5 of 5 groups passed
     - 17,410
     - 2
     - 119 s

The top's run reads the partitions' placed views through ``[vars] views``,
so the paths into and out of them are judged too. Slack, clock latencies and
what each port delay counts from are judged only by a whole run, which needs
the routed levels.
