=========================================================
grt-2: global route with M2 and M3 kept for pin access
=========================================================

The detailed routes started from grt-1 were stopped after their first pass,
which left 13,772 faults in the bank (62 minutes) and 17,997 in the hub (53
minutes) on four threads each, and whose second pass was not clearing them
at a useful rate. Nearly all faults lay on M2 and M3 beside cell pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing        2    290      0   1369      0    349      0    409      0      4
    Short                0   1085     83    808     21    237     43    336      0      3
    eolKeepOut           0   2916      0    906      0    607      0    144      0      3

Global routing had used the stock adjustment of 0.25 on every layer, and left
M4 and M6 mostly free. The partitions now reserve 0.50 of M2, 0.45 of M3 in
the hub and 0.35 in the bank, 0.25 of M4 and M5 and 0.20 of M6
(``flow/scripts/partition_grt.tcl``, commits 5a1954a and 643e5f9). The bank
first had 0.45 on M3 as well, and its global route did not clear its overflow
in 30 rounds, so it was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``srf_bank`` grt-1
     - ``srf_bank`` grt-2
     - ``srf_hub`` grt-1
     - ``srf_hub`` grt-2
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - M2 / M3 / M4 / M5 / M6 use
     - 27 / 55 / 26 / 39 / 5%
     - 33 / 59 / 31 / 45 / 12%
     - not kept
     - 55 / 61 / 45 / 50 / 28%
   * - Setup WNS, slow corner (ps)
     - +8.8
     - -20.9
     - +13.1
     - +10.5
   * - Hold WNS, fast corner (ps)
     - +10.0
     - +5.1
     - +10.0
     - +10.1
   * - Register clock spread, slow corner (ps)
     - 55.5
     - 67.5
     - 37.4
     - 46.1
   * - Port registers, farthest from the mean (ps)
     - 29.0
     - 38.9
     - 25.5
     - 26.2
   * - Run time
     - not kept
     - 13 minutes
     - not kept
     - 21 minutes

Use is of the derated resources, which differ between the runs. The bank
loses 29.7 ps of setup to longer routes, and its clock spread and
port-register offset grow with the clock wires' detours.

The hub's detailed route from grt-2 ended its first pass with 15,081 faults
in 64 minutes, against 17,997 from grt-1, and was stopped there::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing       29    250      0    658      0    310      0    233      0     21
    Recheck             21   3016      0   1952      0    763      0    174      0     21
    Short                0    921     45    293     13    237     36    314     14     57
    eolKeepOut           0   3378      0    376      0    546      0    105      0      9

Moving wires up took the M3 faults from the first place, but M2 still holds
most of them, so the cause lies in pin access where cells are packed, not in
the layer balance. The hub is placed at a density of 0.60 and the bank at
0.55, and the hold buffers that repair adds at the input and scan pins sit in
the rows along the pin edges. The next step is to read where the faults lie
(the router's marker report at the end of a pass) before placement changes
such as cell padding or a lower density are tried. The bank's detailed route
from grt-2 was stopped at 80% of its first pass with 7,497 faults, after
55 minutes, to free the machine.
