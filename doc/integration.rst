===============================
Duqm-SRF Integration Notes
===============================

Duqm-SRF is placed once on the chip, between the memory system, the network,
the stream controller and the four SIMD compute clusters. It is an L-shaped
hard block, 460 um long and 370 um high at its foot, with the stream
controller placed in the notch above its arm. The block is delivered in two
revisions that differ only in the network pins and the memory channel
budgets. For each revision you receive GDS, LEF, Liberty, a netlist, SPEF and
the SDC. The ports, their timing and the register map are given in the
*Duqm-SRF Interface Specification*, and the floorplan and budgets in the
*Duqm-SRF Design Specification*.

Clocks
======

The block needs two clocks, and both enter as ports:

* ``core_clk`` at 937.5 MHz, the LPDDR5X-7500 controller clock.
* ``ctl_clk`` at 468.75 MHz, divided from ``core_clk`` outside the block.

The rising edges of ``ctl_clk`` must be aligned with every other rising edge
of ``core_clk``. The block treats the two clocks as synchronous and times the
paths between them in one core period, so you must not add a skew between
them beyond what the chip's clock tree balances. The AXI4-Lite master must be
clocked by ``ctl_clk`` or its phase, because the AXI port budgets are timed
against ``ctl_clk`` at the block's boundary.

All port budgets count from the block's mean clock arrival at its port
registers. Clock the partners so that their registers see the clock at that
arrival, which the block's Liberty view includes as insertion delay. The
insertion inside the block is at most 595 ps on ``core_clk`` and 714 ps on
``ctl_clk``.

In scan shift, both clock ports run at 100 MHz.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are synchronous and active low, each on its
own clock, and each must be held low for at least 4 cycles of its own clock.
Each reset must also reset the partners on its ports:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Partners reset with it
   * - ``core_rst_n``
     - the four clusters, the stream controller, and the partners of
       ``mem0``, ``mem1`` and ``net``
   * - ``ctl_rst_n``
     - the AXI4-Lite master

This is needed because a reset of one domain withdraws every valid and ready
on its ports. A partner outside that reset could wait forever for a read word
or an AXI response that was dropped.

A channel partner leaves reset with the block and may return outbound credits
from its first cycle. The block counts them. A partner sends no inbound word
until the block has returned a credit, and none is returned before a load
stream starts. Commands offered right after a reset wait for ``cmd_ready``.

Credits
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Direction
     - What the partner must provide
   * - Outbound (store)
     - 8 + P credits of buffer for a store at 256 bits per cycle, where P is
       the cycles from a word at the partner's pins to the credit that it
       returns (10 credits at P = 2, measured by the ``stores`` testbench
       run). Fewer credits only slow the store. The block holds at most 63 credits.
   * - Inbound (load)
     - A word for each credit, sent in stream order. The block has at most
       8 credits outstanding, so a load keeps 256 bits per cycle only if the
       partner answers a credit within about 6 cycles at the pins.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Hookup
   * - ``scan_en``
     - shift enable, also the test enable of every clock gate. Hold it low in
       functional mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 7, on ``core_clk``, each through the top, the hub and all
       four banks
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain 8, on ``ctl_clk``

The core chains are estimated at about 3,600 flops each and chain 8 at a few
hundred, until the chains are stitched. A chain can invert between stages, so
take the chain order and polarity from the delivered netlist. Every flop is a
scan flop, and no chain mixes clocks.

Supply and IR drop
==================

The block's static IR drop limit is 2% per rail, measured from its supply
sources. The block uses 1% inside each partition and 1% in its top level.
The sources are points on the top level's M7 straps at the pitch of the
chip's M8 straps, so your M8 straps must cross the block's M7 straps at that
pitch and connect to them. Any drop above those points is the chip's own.

The block routes on M1 to M7. M8 and above are free for the chip. Each of the
16 SRAMs is taken at 3.5 mW in the block's analysis.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Side
   * - ``cl0_*`` to ``cl3_*``
     - south edge of the arm, each cluster under its own bank, in cluster
       order from west to east
   * - ``mem0_*``, ``mem1_*``
     - west edge of the foot
   * - ``net_*``, revision A
     - north edge of the foot
   * - ``net_*``, revision B
     - east end of the arm
   * - ``cmd_*``, ``axi_*``, clocks, resets, scan
     - the edges facing the notch, above the middle of the arm

Revision B
==========

Revision B serves the next chip floorplan, in which the network interface
sits at the arm's east end and the memory PHY farther off. Use it only once
the memory controller's new budget is approved. It changes two things:

* The memory channel budget becomes 555 ps, in and out.
* The network pins move to the east end of the arm.

Every other pin, the outline, both partitions and the clock tree are the same
as in revision A, and the clock insertion delays are within 5 ps of
revision A.
