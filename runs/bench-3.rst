==========================================
bench-3: held clusters, contention, resets
==========================================

The testbench gained two runs and a set of directed tests at commit 4314a73.
All eleven runs pass (``bash tb/run.sh``), 1.2 s of simulation together, and
``signoff run --only bench`` passes 15 of 15 items in 67 s with the build.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Run
     - Cycles
   * - ``workload``
     - 2,135
     - ``core_reset``
     - 2,001
   * - ``writes``
     - 1,306
     - ``ctl_reset``
     - 1,079
   * - ``stores``
     - 2,946
     - ``lockstep``
     - 1,337
   * - ``network``
     - 1,971
     - ``stalls``
     - 2,905
   * - ``commands``
     - 1,695
     - ``contention``
     - 2,223
   * - ``axi``
     - 1,269
     -
     -

The workload figures are unchanged: ``cluster_stall_cycles`` 0,
``memory_stall_cycles`` 0, ``stream_bits_per_cycle`` 768 and
``bank_busy_pct`` 75.16. The store loop is 8 cycles, and 10 credits give one
word per cycle.

Directed tests, each seen to fail on a copy of the RTL with the fault named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test (run)
     - Result
     - Fault that fails it
   * - Ten mem0 credits and two mem1 credits pulsed from the first cycle
       after a core reset (``stores``)
     - 64 words in 64 cycles on mem0, all 16 words on mem1
     - a reset on the credit input register (56 words take 63 cycles)
   * - Both stores started at four phases of a full-rate network load
       (``network``)
     - data correct, the network partner never waits for a credit after the
       first two rows
     - the store rate limit removed (the partner waits), and with four more
       words of slice space as well (wrong data, or the bank's assertion)
   * - A read with all clusters stalled at the end, then a write of its rows
       in the cycle ``cmd_busy`` falls; a store, then at once a store from
       another start bank; a store, then at once a load of the same rows
       (``commands``)
     - data of every stream correct
     - ``cmd_busy`` falling when any bank is done rather than all
   * - ``wr_valid`` held high with the next stream's first word after a
       stream's last word (``writes``)
     - ``wr_ready`` low until the next stream, no word taken, the held word
       is word 0 of the next stream
     - ``wr_ready`` ignoring the word count

The store-then-load test was not seen to fail on its own: the fault tried for
it (a bank request that outlives its stream) is caught earlier in the same run
by the read-then-write test.
