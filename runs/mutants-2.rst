==================================
mutants-2: mutation after bench-3
==================================

``signoff run --only bench,mutants`` at every level with the bench of bench-3,
four cores, default draw.

.. list-table::
   :header-rows: 1

   * - Level
     - mutants-1 (all)
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``srf``
     - 25 of 30
     - 27 of 30
     - 18 of 20
   * - ``srf_hub``
     - 23 of 30
     - 28 of 30
     - 16 of 20
   * - ``srf_bank``
     - passed
     - 30 of 30
     - 20 of 20

Every level passes. The tests added for survivors: loads on every channel and
start bank with the partner pausing after every 8 words, stores on every
channel with slow credits, and one prompt store partner beside two that
withhold credits (a slice reserved flag, found with ``--seed 2``). The
partitions' configurations now run all eleven runs.

The remaining survivors were each traced to a change that no port shows:

- The mem0 FIFO of the hub is never written. mem0 has the highest grant
  priority, so its slice space returns in the cycle that the next word needs
  it. A count over all eleven runs gave 0 mem0 FIFO writes, against 316 on
  mem1 and 205 on the network channel. Mutants on its space check and entry
  loads survive.
- Three bank mutants change one bank's request only while the other banks'
  requests are low, and the arbiter takes the AND of all four.
- A counter-clear mutant moves the clear by one core cycle, which the
  interface specification allows.
- The network slice space starting at 9 instead of 8 changes only when
  credits return, since the store rate limit keeps the network grant's wait
  to 2 cycles.
- The network FIFO full flag needs 8 words queued; the deepest seen in any
  traffic mix was 7.

The first and fourth show that in the RTL the store rate limit alone keeps an
inbound slice entry from being overwritten, and the hub's slice space count
is a second guard that no test can distinguish.
