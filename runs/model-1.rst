=========================================
model-1: stale request at a stream start
=========================================

The first versions of both Murphi models failed on the same sequence. A store
stream on slot 4 ends, its entries are free, and the bank's request register
for slot 4 stays high. A load on slot 4 is accepted at edge E. The descriptor
loads at E+1 with its can-grant flag set, the arbiter sees the stale request
from every bank and loads a write grant at E+2, and the write reaches the
SRAM pins with no full entry behind it. The row gets stale data, the hub's
slice space rises to 12 of 8, and the later rows land one row late.

In the models the can-grant flag rises one edge after the descriptor loads.
The RTL drops a slot's request in the bank once the last row of the slot's
stream is granted, which closes the same hazard one step earlier. The bank
asserts that every write grant finds a full head entry.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Guard removed
   * - ``srf_credit``
     - 88,001
     - 6 s
     - fails: hub slice space above the slice size
   * - ``srf_pipeline``
     - 1,015,954
     - 45 s
     - fails: slice space out of range

The whole ``make model`` took 5 minutes 57 seconds on four threads, most of it
compiling the generated C.
