==================================
bench-1: store rate at SB_DEPTH 2
==================================

The first run of the testbench passed eight of its nine runs. The ``stores``
run failed, because no memory store reached one word per cycle whatever the
number of partner credits::

    FIGURE store_credit_loop_cycles 8
    FIGURE store_credits_full_rate -1
    FIGURE store_best_words_per_cycle 0.903

The output valid showed eight words and then one idle cycle, with credits
outstanding at the partner all the while. The hub counted a refill of the
store slice (its ``hub_grant`` pulse) one cycle after the pulse arrived, so the
pull loop was one cycle longer than the eight words that two entries hold.

The fix counts the refill in the cycle its pulse arrives. The grant is at the
SRAM pins in that cycle and the pull reaches the bank three edges later, after
the read data is in the entry.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c45a1a7)
     - After (e78a2c0)
   * - ``store_best_words_per_cycle``
     - 0.903
     - 1.000
   * - ``store_credits_full_rate``
     - not reached
     - 10
   * - ``store_credit_loop_cycles``
     - 8
     - 8

After the fix all nine runs pass, locally and in ``signoff run --only
lock,design,bench`` (bench-2). The partner therefore needs 10 credits for a
store at 256 bits per cycle with a one-cycle credit return.
