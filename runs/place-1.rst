=====================================
place-1: first placement of the partitions
=====================================

Both partitions were synthesized at full size and placed at 937.5 MHz with
scan flops swapped in and eight chains stitched, with ideal clocks and no
timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``srf_bank``
     - ``srf_hub``
   * - Synthesized cells
     - 21,311
     - 30,611
   * - Placed cells, taps and fill excluded
     - 22,087
     - 32,631
   * - Utilization, cells, taps and macros over the core
     - 47.7%
     - 46.5%
   * - SLVT share
     - 6.2%
     - 16.7%
   * - Setup WNS, slow corner
     - -8.2 ps
     - +125.1 ps
   * - Hold WNS, fast corner
     - -32.3 ps
     - -0.3 ps

The hub was first sized at 60 x 165 um. Its 9,415 flops and the FIFO read
multiplexers put it near 57% after synthesis and scan, before any repair,
clock tree or hold buffer, so it was widened to 76 x 165 um, which places at
46.5%. The foot of the L grows by 16 um and the spine starts at x 82.

The bank misses by 8.2 ps on ``req[4]`` and ``req[3]``. The request register is
a scan flop of the smallest drive followed by a long wire to the pin, and the
flow's don't-use list kept repair from sizing it. The seven-way write path
from ``grant_slot`` to ``wd_in`` takes 682 ps inside the bank and misses by
2.8 ps, close to the 700 ps that the plan budgets. The grant address has
448 ps to spare.

A trial global route of each placement showed no overflow (30% and 35% of
routing resources).
