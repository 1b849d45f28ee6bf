==================================
Duqm-SRF Interface Specification
==================================

Duqm-SRF connects to four SIMD compute clusters, to the stream controller, to
two memory-system channels and one network channel, and to an AXI4-Lite
master for configuration and status. The clusters and the channels move data
as streams, which the stream controller starts with 64-bit commands. This
document gives everything that can be seen at those ports and registers. The
design behind them is described in the *Duqm-SRF Design Specification*.

Every output is driven straight from a register, and every input reaches its
first register through a few gates at most. The SRF does not look at an input
data bus unless its valid is high.

Ports
=====

In the tables below, K stands for a cluster (0 to 3) and C for a channel
(``mem0``, ``mem1`` or ``net``). Each such row stands for every port of that
form.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, 468.75 MHz, rising edges on every other ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - core
     - core reset, synchronous, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - ctl
     - control reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable, low in ``func``
   * - ``scan_in``
     - in
     - 9
     -
     - chains 0 to 7 on ``core_clk``, chain 8 on ``ctl_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs

Cluster ports
-------------

Cluster K has a read port and a write port for each stream slot s (0 to 3).
Slot s uses bits [32s+31:32s] of the data buses and bit s of the handshakes.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clK_rd_data``
     - out
     - 128
     - core
     - read word of each slot
   * - ``clK_rd_valid``
     - out
     - 4
     - core
     - read word valid
   * - ``clK_rd_ready``
     - in
     - 4
     - core
     - cluster takes the read word
   * - ``clK_wr_data``
     - in
     - 128
     - core
     - write word of each slot
   * - ``clK_wr_valid``
     - in
     - 4
     - core
     - write word valid
   * - ``clK_wr_ready``
     - out
     - 4
     - core
     - SRF takes the write word

Command port
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``cmd_data``
     - in
     - 64
     - core
     - command
   * - ``cmd_valid``
     - in
     - 1
     - core
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - core
     - SRF takes the command
   * - ``cmd_busy``
     - out
     - 7
     - core
     - a stream is active on the slot

Channel ports
-------------

The inbound side carries words into the SRF (loads) and the outbound side
carries words out of it (stores).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``C_in_data``
     - in
     - 256
     - core
     - inbound word
   * - ``C_in_valid``
     - in
     - 1
     - core
     - one inbound word in this cycle
   * - ``C_in_credit``
     - out
     - 1
     - core
     - one pulse allows the partner one more word
   * - ``C_out_data``
     - out
     - 256
     - core
     - outbound word
   * - ``C_out_valid``
     - out
     - 1
     - core
     - one outbound word in this cycle
   * - ``C_out_credit``
     - in
     - 1
     - core
     - one pulse gives the SRF one more word of partner buffer

AXI4-Lite port
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``axi_awaddr``
     - in
     - 12
     - ctl
     - write address
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ctl
     - write address handshake
   * - ``axi_wdata``
     - in
     - 32
     - ctl
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ctl
     - write byte strobes
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ctl
     - write data handshake
   * - ``axi_bresp``
     - out
     - 2
     - ctl
     - write response
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ctl
     - write response handshake
   * - ``axi_araddr``
     - in
     - 12
     - ctl
     - read address
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ctl
     - read address handshake
   * - ``axi_rdata``
     - out
     - 32
     - ctl
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ctl
     - read response
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ctl
     - read data handshake

The block has 2,838 signal pins: 272 for each cluster, 516 for each channel,
73 for commands, 106 for AXI4-Lite and 23 for clocks, resets and test.

Port budgets
------------

Budgets are the external share of the cycle, as input and output delays
counted from the top's mean clock arrival at the port registers. Inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Clock
     - Input and output delay (ps)
   * - ``cl0_*`` to ``cl3_*``
     - core
     - 373
   * - ``cmd_*``
     - core
     - 427
   * - ``mem0_*``, ``mem1_*``
     - core
     - 427 in revision A, 555 in revision B
   * - ``net_*``
     - core
     - 480
   * - ``axi_*``
     - ctl
     - 1,067
   * - resets and test ports in ``func``
     - own
     - 427
   * - every port in ``shift``
     - 100 MHz
     - 30% of the shift period

Data organization
=================

A bank row is 256 bits. There are four banks of 512 rows, and rows wrap
modulo 512. A stream is given a start row S and a length of L rows, and it
occupies rows S to S+L-1 (modulo 512) in all four banks.

Cluster streams
---------------

On a cluster slot, cluster K's word w (w = 0 to 8L-1) is bits
[32(w mod 8)+31 : 32(w mod 8)] of row (S + w/8) mod 512 in bank K, where w/8
rounds down. A read stream delivers these words on read port s of cluster K,
and a write stream takes them on write port s, in order of w.

Channel streams
---------------

On a channel slot with start bank B, word j (j = 0 to 4L-1) is 256 bits. Its
piece i (bits [64i+63:64i], i = 0 to 3) is stored in bank (B+i) mod 4, as bits
[64(j mod 4)+63 : 64(j mod 4)] of row (S + j/4) mod 512. Every bank therefore
holds exactly one piece of every channel word.

For example, with B = 1, S = 510 and L = 4, word 0 puts piece 0 in bank 1,
piece 1 in bank 2, piece 2 in bank 3 and piece 3 in bank 0, all as bits 63:0
of row 510. Word 5 goes to bits 127:64 of row 511, and word 8 to bits 63:0
of row 0.

Command port
============

A command is taken at a rising edge of ``core_clk`` where ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_ready`` is high whenever the core logic is
out of reset, so commands are taken in order, one per cycle.

Command format
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - slot
     - 0 to 3 cluster streams, 4 ``mem0``, 5 ``mem1``, 6 ``net``
   * - 3
     - write
     - 1 into the SRF (cluster write stream, channel load), 0 out of the SRF
       (cluster read stream, channel store)
   * - 12:4
     - start row
     - 0 to 511
   * - 22:13
     - rows
     - 1 to 512
   * - 24:23
     - start bank
     - channel slots only, 0 on cluster slots
   * - 63:25
     - reserved
     - 0

A command is illegal if any of the following holds:

* slot is 7,
* rows is 0 or more than 512,
* start bank is not 0 on slots 0 to 3,
* any reserved bit is 1.

Outcomes
--------

Each command taken has exactly one of these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Outcome
   * - legal, to an idle slot
     - accepted: the stream starts, CMD_COUNT counts 1, and ``cmd_busy[slot]``
       is high from edge E+2 on, where E is the edge that took the command
   * - illegal
     - dropped: STATUS.ILLEGAL_CMD is set and REJECT_COUNT counts 1
   * - legal, to a busy slot
     - dropped: STATUS.BUSY_CMD is set and REJECT_COUNT counts 1, and the
       running stream is not affected

A dropped command changes no stream and no ``cmd_busy`` bit, and counts once
in REJECT_COUNT. A slot is busy from the edge after the command that started
it is taken until one cycle before ``cmd_busy[slot]`` falls. So a second
command to the same slot taken one or two cycles later is dropped even though
``cmd_busy`` does not show it yet, and a legal command taken at either of the
last two edges that sample ``cmd_busy[slot]`` high is accepted. An illegal
command sets only ILLEGAL_CMD, even when its slot is busy.

End of a stream
---------------

``cmd_busy[slot]`` falls at most 4 cycles after the stream's end, and never
before it. The end is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Stream
     - End
   * - into the SRF (cluster write, channel load)
     - the last row is written into the SRAMs of all four banks
   * - cluster read
     - every cluster has taken the last word
   * - channel store
     - the last word has been driven on ``C_out_data``

Once ``cmd_busy[slot]`` has fallen, the data of a finished write stream or
load is in the SRAMs and a new stream may read it. A legal command to the slot
taken at an edge that samples ``cmd_busy[slot]`` low is accepted, unless a
command to that slot was accepted at one of the two previous edges.

Cluster ports
=============

Read port
---------

A word moves at a rising edge where ``rd_valid[s]`` and ``rd_ready[s]`` are
both high. Words come strictly in order of w. ``rd_valid[s]`` is low while
slot s has no read stream or no word is buffered. Once it is high it stays
high, with ``rd_data`` unchanged, until the word is taken or a core reset
begins.

If cluster K takes the last word of an entry at edge E and no other slot
contends, the next word is valid in time to be taken at edge E+4. The
specification's limit is 6 cycles.

Write port
----------

A word moves at a rising edge where ``wr_valid[s]`` and ``wr_ready[s]`` are
both high. A write stream of L rows takes exactly 8L words from each cluster.
``wr_ready[s]`` is low while:

* no write stream is active on slot s,
* the stream has taken its last word, until the next write stream starts on
  that slot, even if ``wr_valid[s]`` stays high,
* slot s has no room for a word.

``wr_ready`` does not depend on ``wr_valid`` in the same cycle.

Lockstep
--------

A row is granted only when all four banks can take it, so every cluster
stream advances in all four banks together. A cluster that stops taking or
giving words stops the stream for the other clusters once their slices fill
or empty. While one cluster has taken w words of a read stream, no other has
taken more than 8(⌊(w+1)/8⌋ + ``SB_DEPTH``). While one has given w words of
a write stream, no other has given more than 8(⌊w/8⌋ + ``SB_DEPTH``).

Channel ports
=============

Inbound (loads)
---------------

After a core reset the SRF has returned no credits. It returns a credit as a
one-cycle pulse on ``C_in_credit``, at most one pulse a cycle, only while a
load stream is active on the channel and only for a word that the stream
still needs. A load of L rows therefore receives exactly 4L credits. At most
8 words may be credited and not yet passed on to the banks.

The partner raises ``C_in_valid`` for one cycle per word, only against a
credit that it holds, and sends the stream's words in order of j. A word
without a credit is a partner error, and the SRF's behaviour after it is not
specified.

A network word sampled at the pins at edge E is in its bank's slice at edge
E+4. The limit is 5 cycles.

Eight credits keep a load at 256 bits per cycle if the partner drives its
word at most 5 cycles after the credit pulse at the pins.

Outbound (stores)
-----------------

The partner returns a one-cycle pulse on ``C_out_credit`` for each word of
buffer that it has, at any time, with or without a store stream. The SRF
starts with no credits after a core reset and counts every pulse from the one
sampled at edge R+1, where R is the first edge at which ``core_rst_n`` is
sampled high. Credits not used by one store are kept for the next. A partner
may have at most 63 credits outstanding, counting credits returned less words
received.

The SRF drives ``C_out_valid`` for one cycle per word, in order of j, and never
without a credit. The partner must take every word.

The loop from a credit at the pins to a word on ``C_out_data`` is 8 cycles
inside the SRF, and the partner takes the word one edge later. With P the
cycles from the edge at which the partner takes a word to the edge at which
the SRF samples the credit returned for it, a store at 256 bits per cycle
needs 9 + P credits. A partner with P = 1 reaches full rate with 10 credits.

Only one stream uses a channel at a time, because a channel has one slot. A
load and a store on the same channel can never overlap.

Registers
=========

The AXI4-Lite port runs on ``ctl_clk`` with 12-bit addresses and 32-bit data,
and serves any compliant master. Address bits 1:0 are ignored. The SRF takes
one write and one read at a time. After a write address or write data
handshake it takes no further write until the write response has been
accepted, and after a read address handshake it takes no further read until
the read data has been accepted. The write address and the write data may
arrive in either order or together, and the write takes effect once both
have been taken.

A read of an unmapped address returns 0 with SLVERR (2'b10). A write to an
unmapped or read-only address has no effect and returns SLVERR. Writes to
read-write registers honour ``axi_wstrb``, and the COMMAND bits act only when
``axi_wstrb[0]`` is set. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53524601
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 COUNT_EN: all four counters, CYCLE_COUNT included, count
       only while it is 1
   * - 0x008
     - COMMAND
     - WO, reads 0 with OKAY
     -
     - bit 0 CLEAR_COUNTERS, bit 1 CLEAR_ERRORS, each clears for one core
       cycle when written with 1
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - bits 6:0 slot busy (as ``cmd_busy``), bit 8 ILLEGAL_CMD, bit 9
       BUSY_CMD, both sticky until cleared
   * - 0x010
     - SCRATCH
     - RW
     - 0x00000000
     - 32-bit scratch
   * - 0x020
     - GRANT_COUNT
     - RO
     - 0x00000000
     - row grants issued, at most one a cycle
   * - 0x024
     - CYCLE_COUNT
     - RO
     - 0x00000000
     - core cycles
   * - 0x028
     - CMD_COUNT
     - RO
     - 0x00000000
     - commands accepted
   * - 0x02C
     - REJECT_COUNT
     - RO
     - 0x00000000
     - commands dropped

The counters are 32 bits wide and wrap. They and the sticky flags live on
``core_clk``, so every event is seen. A read returns a value at most 2 core
cycles old when ``axi_rvalid`` rises. A command taken at edge E is counted in
CMD_COUNT or REJECT_COUNT, and sets ILLEGAL_CMD or BUSY_CMD, at edge E+2. A
row grant is counted before the row's first word is valid at a port and, for
a stream into the SRF, before ``cmd_busy`` falls. A change of COUNT_EN and a
clear reach the core logic within 2 core cycles of the edge at which
``axi_bvalid`` rises, and not before it, and an event in those cycles may
fall on either side of the change. The share of bank cycles used over a
window is 100 x GRANT_COUNT / CYCLE_COUNT.

Resets
======

Each reset must be held low for at least 4 cycles of its own clock. While the
logic behind a port is in reset, the port takes no transfer. In the tables
below, A is the first edge of the reset's own clock at which the reset is
sampled low, and R the first at which it is sampled high. Each reset passes
two register stages, so the outputs keep their values after edges A and A+1.

Core reset alone
----------------

A core reset aborts every stream. Words in flight and buffered words are
lost, and the partners on the core ports are reset with it. The SRAMs are not
cleared. Rows that no aborted write stream or load was writing keep their
contents, and the rows that one was writing are undefined.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Port
     - During the reset
     - After the reset
   * - ``cmd_ready``
     - low from edge A+2
     - high from edge R+2, so the first command is taken at R+3
   * - ``cmd_busy``
     - low from edge A+2
     - low until a command is accepted
   * - ``clK_rd_valid``
     - low from edge A+2
     - low until a read stream has a word
   * - ``clK_wr_ready``
     - low from edge A+2
     - low until a write stream starts on the slot
   * - ``C_in_credit``
     - low from edge A+2
     - low until a load starts on the channel
   * - ``C_out_valid``
     - low from edge A+2
     - low until a store has a word and a credit
   * - ``C_out_credit``
     - pulses ignored
     - every pulse from the one sampled at R+1 is counted
   * - ``C_in_valid``
     - must be low
     - must stay low until the partner holds a credit
   * - AXI4-Lite port
     - works
     - works. STATUS and the counters hold their reset values from edge
       A+2.

A command offered in the first cycle after the reset is held by
``cmd_ready`` until edge R+3 and then handled as usual.

Control reset alone
-------------------

A control reset returns CONTROL and SCRATCH to their reset values and drops
any AXI transaction in progress without a response. The AXI master is reset
with it. Streams, the counters and the sticky flags are not affected, and
COUNT_EN returning to 1 restarts counting if it was stopped.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Port
     - During the reset
     - After the reset
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - low from edge A+2
     - the first handshake is at ``ctl_clk`` edge R+3 at the earliest
   * - ``axi_bvalid``, ``axi_rvalid``
     - low from edge A+2
     - low until a new transaction
   * - every core port
     - not affected
     - not affected

Conflicts and ordering
======================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two active streams on the same rows
     - The order of their row accesses is free. If one stream must see the
       other's data, start it only after the first stream's ``cmd_busy`` has
       fallen.
   * - A command to a busy slot
     - dropped, as given under Outcomes
   * - An illegal command
     - dropped, as given under Outcomes
   * - A grant and an entry status change in the same cycle
     - The slot whose grant is still in flight is not granted again, so an
       entry is never granted twice, and nothing is seen at the ports.
   * - A stream past row 511
     - continues at row 0
   * - A load and a store on the same channel
     - not possible, because each channel has one slot
   * - A cluster read and write on the same slot
     - not possible, because a stream has one direction
   * - AXI write address and write data
     - either order, or together
   * - AXI read and write of the same register completing together
     - The read returns either the old or the new value.
   * - An event and a clear in the same core cycle
     - The event may or may not be counted, and a sticky flag may or may not
       stay set.
