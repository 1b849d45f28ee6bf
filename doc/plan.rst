===============================
Duqm-SRF Design Specification
===============================

Duqm-SRF is the stream register file of the image stream processor. It sits
between the memory system, the network and four SIMD compute clusters, and
holds 64 KiB in four banks, one for each cluster. Data moves only as streams,
strictly in order. A stream occupies the same rows in every bank, and its
records are striped so that bank k serves cluster k. The four banks are
therefore always accessed in lockstep, and one grant per cycle chooses which
of seven stream-buffer slots reads or writes a 256-bit row in all of them.

The organization follows the stream register file described in *Design of
buffer architecture for multi-media stream microprocessor* (Journal of Beijing
University of Aeronautics and Astronautics, vol. 32, no. 1, 2006), section 3:
one wide single-port array that is time-shared by seven stream buffers of two
256-bit halves each, with every stream used in one direction per transfer.

The design runs at 937.5 MHz in ASAP7 and is built hierarchically. The bank is
hardened once and placed four times, the hub is hardened once, and the top
holds the arbiter, the stream descriptors, the configuration registers and the
pipeline registers between the hub and the banks. What is seen at the ports
and registers is specified in the *Duqm-SRF Interface Specification*.

Names
=====

The following names are used by the specification's limits and by the
sign-off configurations, and must not change.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Name
   * - Top level, module and configuration
     - ``srf``
   * - Bank partition (instances ``u_bank0`` to ``u_bank3``)
     - ``srf_bank``
   * - Hub partition (instance ``u_hub``)
     - ``srf_hub``
   * - Core clock, 937.5 MHz (1,066.667 ps)
     - ``core_clk``
   * - Control clock, 468.75 MHz (2,133.333 ps)
     - ``ctl_clk``
   * - Resets, active low, synchronous to their own clock
     - ``core_rst_n``, ``ctl_rst_n``
   * - Modes
     - ``func``, ``shift``
   * - Test ports
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
   * - Stream-buffer depth in 256-bit entries per slice
     - ``SB_DEPTH`` in ``srf_pkg`` (2 planned, 2 to 3 accepted)

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock
     - 937.5 MHz, the LPDDR5X-7500 controller clock
   * - Control clock
     - 468.75 MHz, divided from the core clock outside the block
   * - Scan shift
     - 100 MHz on both clock ports
   * - Setup
     - SS, 0.63 V, 100 C, with 5% OCV and 32 ps uncertainty
   * - Hold
     - SS and FF, with 8 ps uncertainty
   * - Port budgets
     - *Duqm-SRF Interface Specification*, section Port budgets
   * - Insertion delay
     - at most 595 ps on ``core_clk`` and 714 ps on ``ctl_clk``, through the hierarchy
   * - Clock skew
     - at most 100 ps over all levels
   * - Utilization
     - bank 52%, hub 50%
   * - Channels between partitions
     - at most 12 um wide
   * - SLVT cells
     - at most 25% of the cells
   * - Routing layers
     - partitions M1 to M6, top M1 to M7
   * - Static IR drop
     - at most 2% per rail, with 3.5 mW for each SRAM
   * - Cells as placed
     - about 110,000 cells and 16 SRAMs

Utilization is measured as sign-off measures it: cells, taps and macros over
the core area.

Data organization
=================

A bank row is 256 bits, which is eight 32-bit cluster words or four 64-bit
channel pieces. Each bank holds 512 rows in four ``fakeram_256x128`` SRAMs
(256 words of 128 bits, 16.72 x 84.0 um, all pins on one edge on M4). The
SRAMs form two pairs. Row r is stored in pair r[8] at address r[7:0], with
bits 127:0 in the west SRAM and bits 255:128 in the east SRAM, so an access
enables exactly the two SRAMs of one pair. The wrappers are instances
``u_sram0_west``, ``u_sram0_east``, ``u_sram1_west`` and ``u_sram1_east`` of
``srf_sram``, numbered by pair.

The SRAM comes with a typical-only Liberty view (clock to output 218 ps, setup
50 ps). Its timing is derated by 10%, and every figure below that rests on
this view is marked as an estimate.

Each bank has seven slots, one slice each. Slots 0 to 3 carry cluster streams,
slots 4 and 5 the streams of ``mem0`` and ``mem1``, and slot 6 the network
stream. A slice holds ``SB_DEPTH`` entries of 256 bits. A stream is described
in the top by its slot, its direction, its start row, its length in rows and,
for a channel, its start bank. Rows wrap modulo 512. The word-by-word mapping
of streams onto rows and banks is part of the interface and is given there.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Unit
     - Level
     - Contents
   * - ``srf_bank``
     - partition
     - four SRAM wrappers, seven slices of ``SB_DEPTH`` entries, the seven-way
       write path into the SRAMs, the cluster word ports, the entry state and
       request registers, and the lane registers to and from the hub
   * - ``srf_hub``
     - partition
     - three channel units. Inbound, each has an input register, an 8-word
       FIFO that passes a word straight through when empty (none on ``mem0``,
       section Inbound FIFO occupancy), the start-bank rotator and the lane
       registers. Outbound, each has the credit input
       register, the credit counter, the lane registers, the rotator and the
       output register.
   * - ``srf_arbiter``
     - top
     - one grant per cycle, by fixed priority for ``mem0``, ``mem1`` and
       ``net``, then round robin over the cluster slots
   * - ``srf_descriptors``
     - top
     - the command port, seven stream descriptors with their row counters,
       and ``cmd_busy[6:0]``
   * - ``srf_regs``
     - top
     - AXI4-Lite configuration and status on ``ctl_clk``, with the event
       counters and sticky flags kept on ``core_clk``
   * - ``srf_lane_pipe``
     - top
     - one register stage on every hub-to-bank lane bit in both directions,
       the same for all four banks

Every SRAM is reached through ``srf_sram`` and every clock gate through
``srf_clock_gate`` (one ``ICGx1_ASAP7_75t_R``).

Pipeline
========

Grant
-----

The grant is ``{grant_valid, grant_slot[2:0], grant_row[8:0], grant_write}``.
It is registered in the arbiter, broadcast to all four banks, and drives their
SRAM pins in the next cycle with no register in between. A write grant stores
the head entry of the slot into the row. A read grant loads the row into the
slot's next free entry.

Each bank drives ``req[6:0]`` straight from registers. An inbound slot requests
while it has a full entry that no grant has taken yet, and an outbound slot
while it has a free entry. The arbiter takes these requests with no register
in front of it, so request, grant and retire all happen in one cycle. A slot
is eligible when all four banks request it, its descriptor still has rows to
grant, its grant is not the one now in the grant register, and no rate limit
holds it. The bank applies a grant to its entry state in the cycle the grant
is at its pins, so the request shows the grant one cycle later. Masking the
slot that sits in the grant register covers exactly that cycle, so an entry is
never granted twice.

A store slot (an outbound channel) is granted at most once in any 4 cycles.
A store at full rate needs no more, and the limit keeps the wait of an inbound
channel slot to at most 2 cycles behind the two higher-priority slots, so an
inbound slice never receives a word for an entry that is still waiting to be
written. Each bank asserts that no entry is written while it is full.

When a slot is granted, its descriptor's row counter advances in the same
cycle. The arbiter also sends ``hub_grant[2:0]`` to the hub, a registered
pulse for each grant of slot 4, 5 or 6.

Refill of a cluster read entry
------------------------------

Cycle n ends at edge E+n, where E is the edge at which the cluster takes the
last word of an entry. With no contention:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - the cluster takes the last word of the entry
   * - 1
     - the entry state register shows the entry empty, the arbiter grants, and
       the grant register loads at the end of the cycle
   * - 2
     - the grant is at the SRAM pins of all four banks
   * - 3
     - the read data is written into the entry at the end of the cycle, and
       word 0 into the port's output register if the port waits for it
   * - 4
     - the first word is valid at the cluster port and can be taken at edge
       E+4

The limit is 6 cycles. Read data loads the port's output register directly,
which is what keeps the refill at 4 cycles.

Network word latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Register
     - Edge
     - Location
   * - 1
     - E
     - hub input register, sampled at the pins
   * - 2
     - E+1
     - hub lane register, after the FIFO bypass and the start-bank rotator
   * - 3
     - E+2
     - top lane register
   * - 4
     - E+3
     - bank lane register
   * - 5
     - E+4
     - slice entry

The limit is 5 cycles from the block's pins to the slice. The FIFO is bypassed
only while it is empty, and it stays empty because the hub returns credits
only for words that an active stream has room for. A register may be moved
only if this table and the refill table both stay within their limits.

Inbound FIFO occupancy
----------------------

A word waits in a channel's inbound FIFO only in a cycle in which the hub
cannot send it, which is when the channel's slice space (``space_q``) is zero
and no ``hub_grant`` pulse arrives. The worst case for each channel therefore
follows from how late its grant pulse can come.

A word sent from the input register or the FIFO in cycle s loads the hub lane
register at the end of s, the top lane register at the end of s+1 and the bank
lane register at the end of s+2. The bank adds it to the tail entry in cycle
s+3, and if it is the entry's fourth word the request register shows the full
entry in s+4. With no other grant in the way the arbiter picks the slot in
s+4, and ``hub_grant`` is high in s+5. Nothing outranks ``mem0``, and its own
mask covers only the cycle after its previous grant, which came at least 4
cycles earlier, so ``mem0`` never waits. ``mem1`` waits only behind a ``mem0``
grant, and ``net`` behind ``mem0`` and ``mem1`` grants. A load entry takes four
words at one word a cycle and a store is granted at most once in any 4 cycles,
so ``mem0`` is granted at most once in any 4 cycles and ``mem1`` at most once
in any 3. The wait is therefore at most 1 cycle for ``mem1`` and 2 cycles for
``net``.

The slice space starts at 8 words and each load grant returns 4, so when it
reaches zero in cycle t the hub has sent all four words of the entry after the
oldest ungranted one. That oldest entry's last word was sent in t-5 or
earlier, so its pulse arrives no later than t for ``mem0``, t+1 for ``mem1``
and t+2 for ``net``. A ``mem0`` word is therefore never blocked and never
enters a FIFO. A ``mem1`` or ``net`` word can be blocked for 1 or 2 cycles at
a time, and the send rate can then fall below one word per cycle while the
partner keeps sending, so the credit rule is what bounds those FIFOs. The hub
holds at most 8 credited words, counting the input register and the credits
outstanding at the partner.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - Channel
     - Grant wait
     - Worst-case FIFO words
     - FIFO depth
   * - ``mem0``
     - 0 cycles
     - 0, proved for one stream, bounded for a sequence
     - none
   * - ``mem1``
     - at most 1 cycle
     - at most 8 by the credit rule, 2 reached
     - 8
   * - ``net``
     - at most 2 cycles
     - at most 8 by the credit rule, 4 reached
     - 8

The ``mem0`` input register passes its word straight to the lane registers,
and the hub asserts that no ``mem0`` word is ever held (``fifo_no_overflow``).
The figures come from the formal check in ``model/`` (``make -C model
fifo``), which runs the hub's inbound RTL and the real arbiter and bank entry
state against partners that send at any time they hold a credit, stores and
cluster slots that request at any time, and a stream of any length on each
channel. It proves the ``mem0`` bound with ``abc pdr``, taking ``mem1`` and
``net`` as stores that request at any time, which covers every case because
no other slot enters the ``mem0`` grant. It shows the ``mem1`` and ``net``
levels by cover traces within 25 cycles of reset. Whether ``mem1`` or ``net``
can go above these levels was not decided, so both keep 8 entries. The proof
starts one stream on each channel after a reset. A second harness lets
``mem0`` run streams back to back at the descriptors' shortest gap, switch
between loads and stores, and take a core reset at any cycle. Its bounded
check finds no held ``mem0`` word within 34 cycles, and it fails as it must
when the grant pulse comes one cycle later. Its unbounded proof did not
finish in 25 minutes, so for a sequence of streams the bound rests on the
bounded check, the argument above and the bench runs. The
``contention`` bench run sends eight held credits on all three channels at
once, which runs ``mem0`` out of slice space in exactly the cycle its first
grant reaches the hub.

Outbound credit loop
--------------------

The hub holds the partner's credits and pulls one word from the banks for each
credit that it holds, so no word is ever in flight without a credit. The loop
is planned as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - E
     - credit input register, which samples the pulse at the pins and has no reset
   * - E+1
     - credit counter
   * - E+2
     - hub lane register, pull
   * - E+3
     - top lane register, pull
   * - E+4
     - bank lane register, pull
   * - E+5
     - bank outbound lane register, the piece read from the head entry
   * - E+6
     - top lane register, piece
   * - E+7
     - hub lane register, piece
   * - E+8
     - output register, word at the pins

The loop is therefore 8 cycles inside the block, and the partner adds its own
latency from a word at its pins to the credit it returns. The credits that a
partner needs for 256 bits per cycle are given in the interface specification.
The ``stores`` bench run measures the loop at 8 cycles.

Command pipeline
----------------

A command taken at edge E is held in the command input register. It is
decoded at E+1, where the descriptor and the start message registers load. The
banks and the hub see the start message in the next cycle and register the
slot's state at E+2. Bank requests are visible from E+3, and the first grant
register loads at the end of that cycle.

Throughput
==========

A cluster slot at one word per cycle needs one row every 8 cycles, because a
row holds eight words for each cluster. A memory slot at 256 bits per cycle
places one 64-bit piece in every bank each cycle and needs one row every
4 cycles. Four cluster slots and one memory slot therefore use 6 of every
8 bank cycles, which is 75%. They move 16 x 32 bits to the clusters and
256 bits to or from memory, 768 bits per cycle.

With ``SB_DEPTH`` 2, the second entry supplies the cluster during cycles 1 to 8
of the refill table, so the first word of the refilled entry is needed in
cycle 9. The refill takes 4 cycles from a grant in cycle 1, so the grant may
come up to 5 cycles after the request without a stall. The worst case occurs
when four cluster slots advanced in lockstep by the same cluster request in
the same cycle and the memory slot takes two grants in between. The fourth
cluster slot is then granted 5 cycles after its request, exactly at the
margin. No cluster stalls after the first row at ``SB_DEPTH`` 2, and
``SB_DEPTH`` 3 adds 8 cycles of margin. Any register added to the refill path
removes this margin.

Clocks and resets
=================

Clocks
------

``ctl_clk`` is divided from ``core_clk`` outside the block, with its rising
edges aligned to every other rising edge of ``core_clk``, and both enter as
ports. There are no asynchronous clocks. The crossings between the two clocks
are synchronous and timed in one core period, with the clocks declared as
related. A multicycle path is used only with a proof or a testbench assertion
that covers it. The control tree is balanced to the core tree at the crossing
registers.

Resets
------

Both resets are synchronous, because ASAP7 scan flops have no asynchronous
reset. Each reset passes exactly two register stages before it reaches the
logic:

1. The port register in ``srf``, on the reset's own clock.
2. A local register in each unit that uses it. Each ``srf_bank`` and the
   ``srf_hub`` register the stage-1 output that they receive on their
   ``core_rst_n`` port. The top's core units share one stage-2 register, and
   ``srf_regs`` has its own stage-2 registers for both resets.

If the reset is first sampled high at edge R, every register of the domain
makes its first normal update at edge R+2, all in the same cycle. Each reset
must be held low for at least 4 cycles of its own clock, and the design is
verified with no shorter reset.

Ready, valid and credit outputs are reset registers, so they are low while the
logic behind them is in reset. Data registers (slice entry words, lane data,
port data) have no reset.

The outbound credit inputs (``mem0_out_credit``, ``mem1_out_credit``,
``net_out_credit``) are sampled by a register without reset. A partner is
reset by the same ``core_rst_n`` and may return a credit in the cycle after
edge R. That pulse is sampled at edge R+1, while the hub is still in reset,
and the credit counter counts it at R+2. With a reset on the input register
the pulse would be lost, and the store would wait for a credit that never
comes. The number of reset stages and this register must stay matched.

A core reset aborts all streams, clears the descriptors and busy flags, empties
the hub FIFOs, zeroes every credit count and clears the counters and sticky
flags. A control reset returns the AXI registers to their defaults and drops
any AXI handshake in progress, and leaves streams, counters and sticky flags
alone. The port-by-port behaviour is given in the interface specification.

Clock gating
------------

Clock gates are instances of ``srf_clock_gate``, with the test enable on
``scan_en``. There is one gate for each slice entry word group, each lane
register group and each register bank. The rules are:

* A gate whose group has reset values is enabled while its domain's stage-2
  reset is asserted, so a reset alone reaches the group without any other
  enable.
* Valid and state flags are never inside a gated group.
* Data-only groups need no reset.

Event counters and sticky flags live on ``core_clk``, where every event is
seen, and ``srf_regs`` reads them as held values. A clear or a write from
``srf_regs`` lasts exactly one core cycle.

Scan
----

Every flop is a scan flop. The flops are swapped and the chains stitched by
the project's own flow script, and the scan ports exist in the RTL with their
outputs tied low until then. Chains 0 to 7 hold the core-domain flops and each
runs through every level in the order ``scan_in[i]``, hub, ``u_bank0`` to
``u_bank3``, the top's own core flops, ``scan_out[i]``. Chain 8 holds the control-domain flops of the
top. No chain mixes clocks. In ``shift`` both clock ports run at 100 MHz and
``scan_en`` also opens every clock gate. The ASAP7 scan flop has only an
inverted output, so a chain can invert between stages.

With the flop estimates below, the core chains hold about 26,500 flops,
about 3,300 for each chain, and chain 8 holds a few hundred. The scan shift
check of signoff-2 counted 28,708 core flops, 3,576 to 3,605 a chain, and
135 in chain 8.

Floorplan
=========

The outline is an L. The long arm carries the four banks, the foot at its west
end carries the hub, and the stream controller sits in the notch above the
arm. Coordinates are in um from the die's south-west corner.

::

     y=370 +--------------+   network pins (revision A) on this edge
           | +--------+   |
    memory | |  hub   | c |
    pins   | | 63.6 x | o |             notch (stream controller)
     ->    | |  165   | r +-----------------------------------------------+ y=320
           | |        |      command, AXI, clock, reset and scan pins     |
           | | net    |                                                   |
           | | lanes  |      spine: lane registers, arbiter, descriptors  |  network
     y=199 | +--------+                                                   |  pins
     y=191 | +--------+ +--------+ +--------+ +--------+                  |  (revision B)
           | | bank 0 | | bank 1 | | bank 2 | | bank 3 |                  |
           | | 101 x  | |        | |        | |        |                  |
           | |  185   | |        | |        | |        |                  |
       y=6 | +--------+ +--------+ +--------+ +--------+                  |
       y=0 +--------------------------------------------------------------+
          x=0  cl0 ports  cl1 ports  cl2 ports  cl3 ports                x=444

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Region
     - x (um)
     - y (um)
     - Owner
   * - Die, arm
     - 0 to 444
     - 0 to 320
     - top
   * - Die, foot
     - 0 to 89.6
     - 0 to 370
     - top
   * - Notch, outside the die
     - 89.6 to 444
     - 320 to 370
     - stream controller
   * - Bank k (k = 0 to 3)
     - 6 + 109k to 107 + 109k
     - 6 to 191
     - ``srf_bank``
   * - Hub
     - 6 to 69.6
     - 199 to 364
     - ``srf_hub``
   * - Corridor
     - 69.6 to 89.6
     - 320 to 370
     - top
   * - Spine
     - 69.6 to 444
     - 191 to 320
     - top

Partitions
----------

In the bank, each SRAM pair sits in a column of its own, pair 0 at the west
edge and pair 1 at the east edge, with the SRAM of bits 127:0 (named west)
below the SRAM of bits 255:128 (named east). The pair 0 SRAMs are mirrored so
that all SRAM pins face the datapath between the columns. Every bit's write
net and read mux join that bit of both pairs, and those pins face each other
across the channel at the same height, so the wires between them run
east-west. The datapath is bit-sliced, with bits 127:0 in its south half and
bits 255:128 in its north half. With the pairs stacked in one column, each of
these 512 wires ran the 84 um between the pairs, and global routing
overflowed on the vertical layers across the whole channel. The hub's 7,168 flops sit mostly in its channel units,
with the memory units toward the west edge and the network registers right
behind the network pins.

Spine and corridor
------------------

The spine is the top's own placement region over the arm, east of the hub,
from the banks' north edges to the arm's north edge. Partitions route on M1 to
M6, so over a partition the top has only M7, which is vertical. Every east-west
top route therefore runs in the spine. The lane registers of bank k sit
halfway between the hub and bank k, and the arbiter and the descriptors sit
above banks 1 and 2, close to the command and AXI pins. The corridor is the
part of the foot east of the hub above the arm. In revision A the network bus
runs from the foot's north edge down the corridor to the hub's network pins.

Channels and rings
------------------

The gap between neighbouring partitions is 8 um, against the limit of 12 um.
A 6 um ring inside every die edge that has ports holds the top's port buffers.
The east edge keeps 10 um, the ring and 4 um of margin.

Pin zones
---------

Pins on a north or south edge use the vertical layers (M5, and M7 at the top),
and pins on an east or west edge the horizontal layers (M4 and M6).

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Pins
     - Edge
     - Zone
   * - Top, ``clK_*``
     - arm, south
     - under bank K, in cluster order
   * - Top, ``mem0_*``, ``mem1_*``
     - foot, west
     - each level with its hub pin, y 199 to 285
   * - Top, ``net_*`` (revision A)
     - foot, north
     - x 69.6 to 89.5, over the corridor, on M3, M5 and M7
   * - Top, ``net_*`` (revision B)
     - arm, east
     - level with the spine's reserved tracks, y 285 to 320
   * - Top, ``cmd_*``, ``axi_*``, clocks, resets, scan
     - notch, y = 320
     - above banks 1 and 2
   * - Hub, ``mem0_*``, ``mem1_*``
     - west
     - y 199 to 285, level with the lanes, bit by bit
   * - Hub, lanes
     - east
     - y 199 to 285, ordered by bank
   * - Hub, ``net_*``
     - east
     - y 285 to 320, in both revisions
   * - Hub, start, ``hub_grant``, ``out_done``, clock, reset, scan
     - east
     - y 320 to 364
   * - Bank, lanes, grant, start, ``req``, ``rd_done``, clock, reset, scan
     - north
     - x 82 to 100 of the edge
   * - Bank, cluster ports
     - south
     - whole edge

The bank's north-edge pins are kept in its east 18 um, which lie under the
spine in every bank place. In bank 0 the zone starts 19 um east of the hub's
east edge, so the spine's wires drop straight onto the pins instead of
running through the channel under the hub. Every bank uses the same zone,
so the single bank layout serves all four places. The 452 pins take about half
of the M3 and M5 tracks in the zone.

The hub's memory pins take the same height as its lane pins. Bit ``j`` of
both channels, inbound and outbound, lies level with bank ``j / 64``'s lane
pins, which it feeds when a stream starts at bank 0, so the channels' wires
cross the hub from west to east. The four pins of one bit sit side by side
(``mem0_in``, ``mem0_out``, ``mem1_in``, ``mem1_out``), and the valid and
credit pins come last. The top places each memory port level with its hub
pin. With ``mem1`` on the upper half of the west edge, its 512 data wires ran
down into the lane band beside the network's, and that band was the hub's
most congested.

Sizes and margins
=================

Cells and flops
---------------

Flop counts follow from the units above. The ASAP7 scan flop (``SDFHx1``)
takes 0.3645 um2. Other cells are estimated at 0.15 um2 each on average, the
middle of the range that finding DR-09 of the *Duqm-SRF Design Review*
implies (0.12 to 0.19 um2). These estimates hold until the first synthesis
fills the Sizing table.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 12 12 12 20

   * - Level
     - Cells
     - Flops
     - Flop area (um2)
     - Other cells (um2)
     - SRAMs (um2)
     - Main flops
   * - ``srf_bank``, ``SB_DEPTH`` 2
     - 20,000
     - 4,300
     - 1,570
     - 2,360
     - 5,618
     - slices 3,584, lanes 393
   * - ``srf_bank``, ``SB_DEPTH`` 3
     - 23,600
     - 6,100
     - 2,220
     - 2,630
     - 5,618
     - slices 5,376
   * - ``srf_hub``
     - 19,000
     - 7,168
     - 2,613
     - 1,470
     - 0
     - 1,024 for ``mem0``, 3,072 for ``mem1`` and ``net``
   * - ``srf``, own cells
     - 12,000
     - 2,400
     - 870
     - 1,440
     - 0
     - lane pipe 1,572

The ``mem1`` and ``net`` channel units of the hub hold 3,072 flops each: the
input register (256), the FIFO (8 x 256), the inbound lane registers (256),
the outbound lane registers (256) and the output register (256). The ``mem0``
unit has no FIFO and holds 1,024 (section Inbound FIFO occupancy). The whole
design is about 108,000 cells with ``SB_DEPTH`` 2.

``SB_DEPTH`` moves the size most. Each further entry adds 7 x 256 = 1,792 flops
and about as many mux cells to every bank, about 3,600 cells and 920 um2 a bank,
and changes neither the hub nor the top. The rates hold at either depth.

Outlines
--------

The bank's height is set by two SRAMs in a column (168 um) and their halos,
which gives 185 um. Its width follows from the target utilization of 52%,
which is a target and not only a ceiling. The first routed bank (run route-2)
held 9,251 um2 of cells, taps and SRAMs and filled 49.4% of a 105 um outline.
With 3% more standard-cell area for repair after routing, 52% needs a core of
about 17,990 um2, which is 99 um of rows at 181.7 um, so the bank is 101 um
wide (18,685 um2). The routed bank must land between 51% and 52%.

The hub's height is the whole foot above the arm, y 199 to 364, so 165 um.
Without the ``mem0`` inbound FIFO (section Inbound FIFO occupancy) the hub
synthesizes to 3,700 um2 of cells, against 4,700 um2 with it. The first routed
hub grew by a factor of 1.33 from synthesis to routing, mostly in hold buffers
at its inputs and scan paths, which gives about 4,910 um2. At 50% that needs
a core of 9,820 um2, or 60.3 um of rows at 162.8 um. A first outline 63 um
wide reached 50.04% after global routing (run close-1), at the band's edge
before the repair after routing adds cells, so the hub is 63.6 um wide
(10,494 um2), about 49.5% after global routing. The routed hub must land
between 49% and 50%.

The arm is 6 + 185 + 129 = 320 um high, with the spine's height derived from
its tracks below. The die is 6 + 4 x 101 + 3 x 8 + 10 = 444 um long. The foot
is 6 + 63.6 + 20 = 89.6 um wide and 370 um high, to hold the hub above the arm.

The top's own cells take about 2,300 um2, a few percent of the spine. The
spine is sized by its wires, not by its cells.

Spine tracks
------------

The spine is 129 um high, from y 191 to y 320. At the ASAP7 pitches of 48 nm
on M4 and 64 nm on M6, it holds 2,687 + 2,015 = 4,702 horizontal tracks. At its
west end it carries:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires
     - Count
   * - Lanes from the hub (``lane_in``, ``lane_pull``, ``lane_out``, 12 lanes)
     - 1,572
   * - Grant, start, ``hub_grant``, ``out_done``
     - 37
   * - ``req`` and ``rd_done`` of four banks
     - 44
   * - Reset and scan
     - about 20
   * - Reserved for the revision B network bus (516 wires), at the spine's top
     - 520
   * - Total
     - about 2,200

This is 47% of the tracks, which leaves room for the lane registers' own
routing and for the M6 supply straps. Keeping the wires to half the tracks
needs 4,400 tracks, or 121 um at 36.5 tracks per um. The spine is 129 um so
that the arm's north edge lines up with the top of the hub's network pins at
y 320.

Pin density
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 22 16

   * - Zone
     - Length (um)
     - Pins
     - Tracks
     - Use
   * - Hub east edge, lanes
     - 86
     - 1,572
     - 1,791 M4 + 1,343 M6
     - 50%
   * - Hub east edge, network
     - 35
     - 516
     - 729 M4 + 546 M6
     - 40%
   * - Hub west edge, memory
     - 86
     - 1,032
     - 1,781 M4 + 1,336 M6
     - 33%
   * - Top foot west edge, memory
     - 86
     - 1,032
     - 1,781 M4 + 1,336 M6
     - 33%
   * - Bank north edge, x 82 to 100
     - 18
     - 452
     - 500 M3 + 375 M5
     - 52%
   * - Bank south edge, cluster ports
     - 105
     - 272
     - 2,187 M5
     - 12%

The lane pins therefore go on every second track of M4 and M6. The bank's
north-edge pins need M3 and M5 both, since M5 alone has 375 tracks there.

Sizing
------

The table gives the first synthesis and placement of each level with
``SB_DEPTH`` 2 (runs place-1 and place-2). Placed cells leave out taps and fill. Cell area
and utilization are those of the placed standard cells, SRAMs included, over
the core area, before the clock tree. The SLVT share is of placed cells.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Synthesized cells
     - Placed cells
     - Scan flops
     - Cell area (um2)
     - Utilization
     - SLVT share
   * - ``srf_bank``
     - 21,311
     - 22,087
     - 4,329
     - 3,251 and 5,618 of SRAM
     - 47.7%
     - 6.2%
   * - ``srf_hub``
     - 30,611
     - 32,631
     - 9,415
     - 5,553
     - 46.5%
     - 16.7%
   * - ``srf``, own cells
     - 5,570
     - 11,024
     - 2,112
     - 1,497
     - 2.6% of the rows
     - 5.0%

The top's own cells double from synthesis to placement, since placement
buffers the lane, grant and status wires across the spine (run place-2). They
stay under the estimate of 12,000.

The bank comes to 22,087 cells, 10% over its estimate of 20,000. ``SB_DEPTH``
3 would add about 3,600 cells (section Cells and flops) and give about 25,700,
so ``SB_DEPTH`` stays at 2, the depth nearest the estimate.

The hub comes to 32,631 cells against an estimate of 19,000, 72% over. Its
flop count matches the estimate, so the difference is in the logic between the
flops. The estimate took about one other cell for each flop. Each channel unit
also selects one of eight FIFO entries of 256 bits for its output, and the
start-bank rotator and the outbound pull path each select among four 64-bit
lanes in both directions, which takes about 7,000 mux and select cells a
channel. Nothing was added to or left out of the function to meet the
estimate. The hub's outline was first widened from the planned 60 um to 76 um
to keep its utilization under the 50% target. Without the ``mem0`` inbound
FIFO, which no legal traffic reaches (section Inbound FIFO occupancy), it is
63.6 um wide (section Outlines).

Timing budgets
==============

Arbiter loop
------------

Each bank's ``req`` register drives about 230 um of wire to the arbiter. The
AND of the four banks, the priority and round-robin choice and the row counter
retire must all fit in one cycle ahead of the grant register. The top's share
of this loop is the 750 ps output budget of the bank's ``req`` port, given
under Partition budgets.

Grant register to SRAM pin
--------------------------

The grant register drives 310 to 360 um of wire to the farthest SRAM pin. The
figures marked as estimates rest on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Core period
     - 1,066.7
   * - Setup uncertainty
     - −32
   * - SRAM setup, 50 ps with 10% derate (estimate)
     - −55
   * - Clock skew over all levels
     - −100
   * - Clock OCV, 5% of the launch and capture trees
     - about −45
   * - Data OCV, 5% of the path
     - about −40
   * - Left for clock to output, wire and logic (estimate)
     - about 790

The address and enable wire fits this easily. The binding branch is the slot
field through the seven-way write mux to ``wd_in``, about 700 ps (estimate),
and it is budgeted apart from the address wire. The grant register and its
trunk take the first 300 ps, up to the bank's pins.

Lane segments
-------------

Each lane crosses two segments, hub register to top register and top register
to bank register, and each segment is at most 240 um. The longest lane, to
bank 3, runs about 410 um, so its top register sits halfway.

Partition budgets
-----------------

These are first budgets, given as input and output delays at the partition's
pins against the core clock. Flat timing across the hierarchy checks them.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Partition
     - Ports
     - Input (ps)
     - Output (ps)
   * - ``srf_bank``
     - ``grant_*``
     - 300
     -
   * - ``srf_bank``
     - ``req``
     -
     - 750
   * - ``srf_bank``
     - ``lane_*``
     - 400
     - 500
   * - ``srf_bank``
     - ``start_*``
     - 500
     -
   * - ``srf_bank``
     - ``rd_done``
     -
     - 500
   * - ``srf_bank``
     - ``cl_*``
     - 400
     - 400
   * - ``srf_bank``
     - ``core_rst_n``
     - 500
     -
   * - ``srf_hub``
     - ``mem0_*``, ``mem1_*``, ``net_*``
     - 450
     - 450
   * - ``srf_hub``
     - ``lane_*``
     - 400
     - 500
   * - ``srf_hub``
     - ``start_*``, ``hub_grant``
     - 500
     -
   * - ``srf_hub``
     - ``out_done``
     -
     - 500
   * - ``srf_hub``
     - ``core_rst_n``
     - 500
     -

The hub's channel budget is the top's 427 ps plus 23 ps for the port buffer
ring, and the bank's cluster budget is the top's 373 ps plus 27 ps for the
ring. The hub's network ports and,
in revision B, its memory ports receive their signals later than 450 ps (the
network adds the corridor in revision A and the spine route in revision B,
and the memory budget grows to 555 ps). These ports are therefore registered
right at the hub's edge with no logic in front, and flat timing of both
revisions must show that the frozen hub still fits before it is signed off.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget
     - ps
   * - Insertion, top to the partitions' clock pins
     - at most 280
   * - Insertion, inside a partition
     - at most 280
   * - Insertion in total, ``core_clk``
     - at most 595
   * - Insertion in total, ``ctl_clk``
     - at most 714
   * - Skew inside each level
     - at most 40
   * - Skew over all registers and SRAM clock pins of all levels
     - at most 100
   * - Registers that serve a top-level port, from the top's mean arrival
     - within 30

The two insertion shares add to 560 ps, 35 ps inside the limit. The port
budgets count from the top's mean clock arrival, so every register behind a
top-level port, in any level, lies within 30 ps of it.

Power
=====

The static IR drop is shared between the levels, because their drops add.
Each partition may drop 1.0% from its M6 supply pins, and the top 1.0% from
its sources to those pins, 2% per rail in total. Each SRAM is taken at
3.5 mW. The bank grid carries M5 straps over the SRAMs for their supply pins.
The top's grid joins the partitions' M6 pins from M7, and its sources are
points on its M7 straps at the chip's M8 strap pitch.

No level may use more than 25% SLVT cells, and neither may the whole.

Revision B
==========

The next chip floorplan moves the network interface to the arm's east end and
the memory PHY farther off. The new memory budget is not yet approved, so
revision A keeps today's budgets, revision B follows the new floorplan, and
both revisions ship. In revision B the memory channel budget rises to 555 ps
and the network pins move to the arm's east end. All other pins stay.

The change is designed in from the start:

* The hub's memory inputs and outputs are registered at its edge, so the
  hub needs no change for 555 ps.
* The hub's network pins face the spine at y 285 to 320 in both revisions, so
  the hub does not change at all.
* In revision A the top brings the network down the corridor. In revision B
  the top brings it along the spine's 520 reserved tracks from the arm's east
  end, about 470 um on M6 with at most 3 LVT repeaters a net (about 245 ps).
  This takes about 2,100 instances, within the 25% of the top's own cells
  (3,000) that may change.
* The clock tree is not touched, and insertion delays stay within 5 ps of
  revision A.

Revision B has its own sign-off configuration. It includes its own limits
ahead of the locked limits, so that the 555 ps budget binds first, and it
lists the frozen items. At most 2% of each partition's instances may change
in revision B.

Verification
============

The self-checking top-level testbench and its reference model
(``tb/srf_model.sv``) are written from this specification and the interface
specification, not from the RTL. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``workload``
     - four cluster read streams and one ``mem0`` load at one word per cycle,
       printing ``cluster_stall_cycles`` (goal 0), ``memory_stall_cycles``
       (goal 0), ``stream_bits_per_cycle`` (at least 768) and
       ``bank_busy_pct`` (at most 75.5)
   * - ``writes``
     - write streams from every cluster and slot, backpressure, and words
       offered past a stream's end
   * - ``stores``
     - memory stores with a partner that withholds credits, a full-rate
       store, and credits returned right after a core reset
   * - ``network``
     - network loads and stores, start banks 1 to 3, and memory stores during
       a full-rate network load
   * - ``commands``
     - busy slots, illegal commands, ``cmd_busy`` timing, rows that wrap, and
       reuse of a slot as soon as it is free
   * - ``axi``
     - every register, the AXI orderings, and counters against the bench's
       own counts
   * - ``core_reset``
     - core reset alone in mid-traffic, then an access in the first cycle
       after it
   * - ``ctl_reset``
     - control reset alone in mid-traffic, then an access in the first cycle
       after it
   * - ``lockstep``
     - four cluster slots advanced in lockstep with one memory load, and the
       refill latency

Protocol models
---------------

The Murphi models are in ``model/`` and run with ``make model``, outside CI.
``srf_credit.m`` follows the credit and stream-entry messages of one channel in
both directions, with a core reset at any time, and checks that no entry is
written while full or read while empty, that words arrive in order with none
lost or repeated, and that a stream always completes while the partner returns
credits. ``srf_pipeline.m`` follows the status, grant and refill pipeline cycle
by cycle at two banks and two slots, and checks that no entry is granted twice
or overwritten, that the banks stay in lockstep, that each row is granted once
and in order, the refill latency, and freedom from deadlock.

Both models pass in the run of ``make model`` recorded in ``runs/``
(``srf_credit`` 88,001 states in 6 s, ``srf_pipeline`` 1,015,954 states in 45 s,
four threads). They are cut down to stay under five minutes: the FIFO holds
2 words instead of 8, a stream has 3 rows, a cluster entry holds 2 words
instead of 8, the partner buffers 2 store words, and the credit model has one
bank. Neither model covers the network latency, two channels at once, cluster
write streams, the round-robin order, the start-bank rotator, commands to busy
slots or the ``cmd_busy`` timing, and the pipeline model has no reset. Those
are covered by the testbench alone. The credit model's channel has an inbound
FIFO and a slot that can lose arbitration, which holds for ``mem1`` and
``net``. ``mem0`` has neither since the FIFO was sized (section Inbound FIFO
occupancy), and the formal harnesses of that section cover it instead.

The models found one hazard. When a stream ends on a slot, the slot's entries
are free and a store slot's request register stays high. A new load on the
same slot would then be granted against that stale request in the cycle
before the banks take the start message, so that a row is written with no
full entry behind it. The models close it with a one-cycle delay from the
descriptor load to the slot's can-grant flag. The RTL closes it in the bank
instead, which counts the rows of every stream and drops a slot's request once
its last row is granted, so no request outlives its stream. The bank asserts
that every write grant finds a full head entry, and the testbench starts a load
on a channel slot whose store has just ended.

The models also fixed these choices, which the RTL follows:

- ``hub_grant`` is loaded at the same edge as the grant register and reaches
  the hub in the cycle the grant is at the SRAM pins.
- A bank applies a grant at the end of the cycle in which the grant is at its
  pins. Read data enters the entry one edge later, and the entry is not free
  while it waits.
- Without contention the refill latency is exactly 4 cycles as the refill
  table counts them. With one channel grant in the way it is 5. The limit of 6
  holds only while every cluster drains its slot at the same rate, because
  the grant waits for the slowest bank.
- With a core reset at any cycle no store credit is lost or invented, provided
  the credit input register has no reset. Giving it a reset loses the credit
  that the partner sends in the first cycle after release.

The models show that the rate limit on store grants is not what keeps an
inbound entry from being overwritten: the hub's slice-space count does that
alone, and both models pass with the rate limit removed. The rate limit bounds
how long an inbound channel waits behind stores, which keeps the hub FIFO
short and the network latency near its limit while stores run.
