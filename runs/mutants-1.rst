=====================================
mutants-1: first mutation runs
=====================================

``signoff run --only mutants`` ran at each level at commit e78a2c0, four
cores, 8 minutes for ``srf`` and 2 to 3 minutes for each partition.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``srf``
     - 25 of 30, fails
     - passes
   * - ``srf_bank``
     - passes
     - passes, one survivor
   * - ``srf_hub``
     - 23 of 30, fails
     - fails

The survivors fall into three groups. No run loaded through ``mem1``, so a
data bit of its lanes and the refill of its slice space went unseen. The hub's
inbound FIFO holds words only while a load's row write waits behind other
channels, and no run made it hold more than two, so its pointer and entry
enables of the deeper entries survived. A control reset during an AXI write
whose W came before its AW, the exact length of a counter clear, and the
credits returned right after a core reset with credits outstanding were not
checked exactly.

Each group gets a test. Both failing items stand in ``signoff/pending`` until a
run shows them passing.
