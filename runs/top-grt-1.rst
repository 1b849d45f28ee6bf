================================================
top-grt-1: clock tree and global route of the top
================================================

The top was taken from place-2 through its clock tree and global routing
(``make top-grt``, four threads), on views of the partitions written from
their clock tree databases (grt-1's trees), so that the views carry each
partition's internal insertion delay. Figures are from the stages' summaries
(estimated parasitics). The scripts are those of commit b5cccf1; the run was
made in a build folder of its own.

The tree builder sees only the top's registers and clock gates. The
partitions' clock pins are taken off the net before it runs, and fed after it
from the clock port through lines of SLVT ``BUFx12`` at most 100 um apart.
Buffer stages at the register tree's root then delay the top's registers
until their mean meets the latest partition's pin arrival plus its internal
delay at the slow corner, and ``ctl_clk`` is balanced to ``core_clk`` in the
same way. Earlier partitions get pad stages beside their pins.

The partitions' internal delay, as the midpoint of the views' early and late
clock tree paths: bank 284.9 ps (244.4 to 325.3) at the slow corner and
200.7 ps at the fast corner, hub 275.8 ps and 180.2 ps.

With the stock tree alone, the top's registers came at 328.2 ps mean (slow)
and the partitions' registers 112 to 230 ps after them. After the hook (11
root stages of 19.5 ps on ``core_clk``, 19 on ``ctl_clk``, 409 hold buffers):

.. list-table::
   :header-rows: 1

   * - After global route
     - Slow
     - Fast
   * - Top registers, min / mean / max (ps)
     - 506.8 / 531.0 / 580.3
     - 334.4 / 354.9 / 396.9
   * - Partition clock pin arrival (ps)
     - 230.1 to 249.0
     - 149.2 to 170.5
   * - Pin plus internal delay, from the top's mean (ps)
     - -16.1 (bank 1) to -1.7 (bank 3)
     - -11.4 (hub) to +16.3 (bank 3)
   * - ``ctl_clk`` mean, from the ``core_clk`` mean (ps)
     - -2.8
     - -11.1
   * - Spread over all levels (ps)
     - 105.7
     - 91.4
   * - Worst setup / hold (ps)
     - -4.0 / +21.5
     - +293.6 / +10.0

Global routing has no overflow on any layer (521,827 um of wire). The worst
setup path runs from ``u_arbiter.grant_slot[1]`` to ``u_bank3``; it was
+10.1 ps at the clock tree stage. Run times: views 2.8 minutes, clock tree
13.2 minutes (11 of them in the hook, which times every candidate with a full
update), global route 29.5 minutes.

Against the plan's clock budgets, the insertion to the partitions' pins
(249.0 ps, limit 280), the total on ``core_clk`` (580.3 ps by midpoints, limit
595) and on ``ctl_clk`` (535.7 ps, limit 714) are met. Missed: the top's own
spread of 73.5 ps (limit 40 a level), which comes from the stock tree's
clock-gate grouping; the top's port registers, up to +49.2 ps from its mean
(limit 30); the spread over all levels, 105.7 ps at the slow corner (limit
100), which mixes the partitions' derated early and late paths with the top's
midpoints and so overstates it; and the bank's internal delay of 284.9 ps
against its 280 ps share. The flow's own skew report reads 605 ps late at one
register, counting derates.

Not done: balancing on global-route parasitics (they moved the slow offsets
by up to 12 ps), reordering the top's scan chains by clock leaf, detailed
routing. Of the hook's error exits, only the missing clock-tree-path one was
seen to fail.
