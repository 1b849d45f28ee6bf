=====================================================
grt-1: clock tree and global route of the partitions
=====================================================

Both partitions were taken from place-1 through the clock tree and global
routing at commit 1c9709d, four threads each, with ``make bank-route`` and
``make hub-route``. The tree is built of SLVT ``BUFx12`` with clock wires
estimated on M5. The SRAM clock pins are taken off the net before the tree is
built and hung on the register tree after it, each through a buffer of its
own. Setup and hold are repaired after the tree against the constraints read
again with the built tree, with 10 ps margins. Figures are from the stages'
``SUMMARY`` lines (estimated parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``srf_bank`` tree
     - ``srf_bank`` global route
     - ``srf_hub`` tree
     - ``srf_hub`` global route
   * - Cells
     - 23,884
     - 23,945
     - 36,990
     - 37,059
   * - Utilization
     - 49.1%
     - 49.1%
     - 51.4%
     - 51.5%
   * - SLVT share
     - 9.6%
     - 9.9%
     - 19.6%
     - 19.6%
   * - Setup WNS, slow corner (ps)
     - +11.5
     - +8.8
     - +11.8
     - +13.1
   * - Hold WNS, fast corner (ps)
     - -5.7
     - +10.0
     - +10.0
     - +10.0
   * - Register clock arrival, slow corner, min / mean / max (ps)
     - 236.0 / 258.8 / 285.8
     - 262.7 / 289.1 / 318.1
     - 244.8 / 257.5 / 283.3
     - 255.0 / 266.9 / 292.4
   * - Global route overflow
     -
     - 0 (32.6% of resources)
     -
     - 0 (40.3% of resources)

Port registers are within 29.0 ps of the mean arrival in the bank and 25.5 ps
in the hub, against the 30 ps of the specification's port-register rule.

Two figures miss their planned shares. The bank's insertion delay at the
slow corner, 289 ps mean and 318 ps at the latest register after global
route, is over the 280 ps that the plan gives a partition, and its arrival
spread of 55.5 ps is over the 40 ps share of skew. The west SRAMs are clocked
35 to 39 ps ahead of the registers' mean, since their buffers sit at the
column's outer edge. The hub's utilization after the tree, 51.4%, is over its
50% target: hold repair at the inputs and scan inputs added about 4,400
cells.

Detailed routing of both partitions started from these databases. Its first
pass left 13,772 violations in the bank and 17,997 in the hub, most on M2 and
M3 (end-of-line keep-out, shorts and spacing near pins), after 62 and 53
minutes on four threads. The record of the routing run follows once it
ends.
