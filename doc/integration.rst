===========================
Duqm-SRF Integration Notes
===========================

Duqm-SRF is the stream register file of the image stream processor. You place
it once on the chip, between the memory system, the network, the stream
controller and the four SIMD compute clusters. It is an L-shaped hard block
with a long arm and a foot at the arm's west end, and the stream controller
sits in the notch above the arm. The block runs on a core clock of 937.5 MHz
and a control clock of half that rate. It is delivered in two revisions,
which differ only in the network pins and the memory channel budgets
(section Revision B).

The ports, their protocols and the register map are specified in the
*Duqm-SRF Interface Specification*. The floorplan, the clocking and the
budgets are derived in the *Duqm-SRF Design Specification*.

The partitions of revision A are signed off on the present constraints
and views: ``signoff run --record`` gave ``SIGNOFF PASS`` for ``srf_bank``
(signoff-32) and ``srf_hub`` (signoff-29), both with the SRAM's hold
derate and in both modes, and the top ``srf`` with both partitions
(signoff-35), on their views with the partitions' OCV and with ``scan_en``
timed in its shift mode. The clock requirements through the hierarchy are
met (section Clocks); some targets that the project's own checks cover are
missed (section Status of the views).
Every measured figure below names the run that made it, as the project's
table of runs lists it. Where no run has measured a figure on the final
layout, it is marked as not yet measured, with the latest run's figure if
one exists. Figures that rest on the SRAM's typical-only Liberty view are
estimates.

Outline
=======

Coordinates are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Region
     - x
     - y
     - Contents
   * - Arm
     - 0 to 444
     - 0 to 320
     - the four banks along the south edge, and the top's own cells in the
       spine above them
   * - Foot
     - 0 to 89.6
     - 0 to 370
     - the hub at x 6 to 69.6 and y 199 to 364, and a 20 um corridor east
       of it
   * - Notch, outside the block
     - 89.6 to 444
     - 320 to 370
     - the stream controller
   * - Bank k (``u_bank0`` to ``u_bank3``)
     - 6 + 109k to 107 + 109k
     - 6 to 191
     - one ``srf_bank`` each
   * - Hub (``u_hub``)
     - 6 to 69.6
     - 199 to 364
     - ``srf_hub``

The block routes signals on M1 to M7 and brings its supplies out on M7, so
your routes over it may use M8 and above. A 6 um ring inside every die edge
that has ports holds the block's port buffers.

The outline above follows the partitions' present sizes (run close-1). The
top level was placed and routed on it (close-11, close-12) and signed off
there with both partitions (signoff-28, die 444 x 370 um). The pin zones
below are those of that routed top. The earlier top-level runs (top-grt-1,
top-grt-2, top-route-1, signoff-2 and revb-1) were made on an earlier outline,
460 um long with a foot 102 um wide, around partitions 105 um and 76 um wide.

Pins
====

The block has 2,838 signal pins. Pins on the north and south edges are on
vertical layers, and pins on the east and west edges on horizontal layers.
Each bus is ordered to follow the partition pins that it serves, so that the
block's wires run straight through the port ring. Keep the same order on your
side to avoid crossing the buses outside the block.

Revision A
----------

.. list-table::
   :header-rows: 1
   :widths: 17 17 9 21 36

   * - Edge
     - Zone
     - Layers
     - Ports
     - Order
   * - Arm, south (y 0)
     - x 6 to 107
     - M5
     - ``cl0_*`` (272)
     - slot 0 in the west to slot 3 in the east. Each slot runs
       ``rd_valid``, ``rd_ready``, its 32 ``rd_data`` bits, ``wr_valid``,
       ``wr_ready`` and its 32 ``wr_data`` bits.
   * - Arm, south
     - x 115 to 216
     - M5
     - ``cl1_*`` (272)
     - as ``cl0_*``
   * - Arm, south
     - x 224 to 325
     - M5
     - ``cl2_*`` (272)
     - as ``cl0_*``
   * - Arm, south
     - x 333 to 434
     - M5
     - ``cl3_*`` (272)
     - as ``cl0_*``
   * - Foot, west (x 0)
     - y 199.5 to 285
     - M4, M6
     - ``mem0_*``, ``mem1_*`` (1,032)
     - bit j of ``mem0_in_data``, ``mem0_out_data``, ``mem1_in_data`` and
       ``mem1_out_data`` side by side, j rising from south to north, then
       the eight valid and credit pins at the north end. Each pin lies level
       with its pin on the hub.
   * - Foot, north (y 370)
     - x 69.6 to 89.5, over the corridor
     - M3, M5, M7
     - ``net_*`` (516)
     - from west to east ``net_out_credit``, ``net_out_data`` from bit 255
       down to 0, ``net_out_valid``, ``net_in_credit``, ``net_in_data`` from
       bit 255 down to 0, ``net_in_valid``
   * - Arm, north, facing the notch (y 320)
     - x 115 to 325, above banks 1 and 2
     - M5
     - ``cmd_*``, resets, clocks, scan, ``axi_*`` (202)
     - from west to east ``cmd_*``, ``core_rst_n``, ``scan_en``,
       ``scan_in[8:0]``, ``core_clk``, ``ctl_clk``, ``scan_out[8:0]``,
       ``ctl_rst_n``, ``axi_*``. The clock pins lie near the middle, at about
       x 203 and x 204.

The north edge of the foot ends 0.1 um short of the foot's east corner, so
that no network pin reaches into the notch.

Revision B
----------

Only the network pins move. Every other pin keeps its revision A place.

.. list-table::
   :header-rows: 1
   :widths: 17 17 9 21 36

   * - Edge
     - Zone
     - Layers
     - Ports
     - Order
   * - Arm, east (x 444)
     - y 285.5 to 320
     - M4, M6
     - ``net_*`` (516)
     - level with the hub's network pins, from south to north
       ``net_in_valid``, ``net_in_data`` from bit 0 up to 255,
       ``net_in_credit``, ``net_out_valid``, ``net_out_data`` from bit 0 up
       to 255, ``net_out_credit``

Partition pins
--------------

You need these only to read the partitions' own views. They are the same in
both revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 30 12 34

   * - Partition edge
     - Zone on the die
     - Layers
     - Pins
   * - Hub, west (x 6)
     - y 199.5 to 285
     - M4, M6
     - both memory channels
   * - Hub, east (x 69.6)
     - y 199.5 to 285
     - M4, M6
     - lanes to the banks, bank 0 at the south
   * - Hub, east
     - y 285.5 to 320
     - M4, M6
     - the network channel, facing the spine
   * - Hub, east
     - y 321 to 362
     - M4, M6
     - clock, reset, start, ``hub_grant``, ``out_done``, scan
   * - Bank k, north (y 191)
     - x 88 + 109k to 106 + 109k
     - M3, M5
     - lanes, clock, reset, start, grant, ``req``, ``rd_done``, scan
   * - Bank k, south (y 6)
     - x 7 + 109k to 106 + 109k
     - M5
     - the cluster's word ports

Port budgets
============

A budget is your share of the cycle at a port. It is given as an input or
output delay counted from the mean clock arrival at the top level's own
registers, which is where the block's port timing starts (section Clocks).
For an input with budget B, your data must reach the pin at most B after that
arrival. For an output with budget B, you have B from the pin to your
register, setup included. Every port also has a minimum delay of 0 ps in and
out, so your input must not change before that arrival.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Ports, functional mode
     - Clock
     - Revision A (ps)
     - Revision B (ps)
   * - ``cl0_*`` to ``cl3_*``
     - ``core_clk``
     - 373
     - 373
   * - ``cmd_*``
     - ``core_clk``
     - 427
     - 427
   * - ``mem0_*``, ``mem1_*``
     - ``core_clk``
     - 427
     - 555
   * - ``net_*``
     - ``core_clk``
     - 480
     - 480
   * - ``axi_*``
     - ``ctl_clk``
     - 1,067
     - 1,067
   * - ``core_rst_n``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 427
     - 427
   * - ``ctl_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - ``ctl_clk``
     - 427
     - 427

``scan_en`` is held static, low, in the functional mode and has no
functional budget. In scan shift both clocks run at 100 MHz and every port,
``scan_en`` included, has 3,000 ps in and out, which is 30% of the shift
period; ``scan_en`` is timed there to every scan flop, clock gate and
partition, for the shift and the capture paths.

In every mode the block takes each input as driven by a
``BUFx4_ASAP7_75t_R`` and each output as loaded by 10 fF. Drive every input
at least that strongly at the pin, and keep the load on every output,
wire included, within 10 fF. The block's transition limit is 320 ps.

Every output is driven straight from a register, and every input reaches its
first register through a few gates at most. The channel and cluster port
registers lie inside the partitions, the command and AXI port registers in
the top.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Port
     - Functional mode
     - Scan shift
     - Uncertainty inside the block
   * - ``core_clk``
     - 937.5 MHz (1,066.667 ps)
     - 100 MHz
     - 32 ps setup, 8 ps hold
   * - ``ctl_clk``
     - 468.75 MHz (2,133.333 ps)
     - 100 MHz
     - 32 ps setup, 8 ps hold

``ctl_clk`` must be ``core_clk`` divided by two, with its rising edges on
every other rising edge of ``core_clk``, in phase at the block's pins. The
block defines both clocks at their ports with the first rising edge at 0 ps
and times the crossings between them in one core period, so your constraints
must keep the two clocks related (one clock group, with no false path between
them). Deliver both pins with the same insertion delay. The specification
gives no allowance for skew between the two pins. Inside the block the
control tree is balanced to the core tree at the crossing registers. The
block has no clock divider, no generated clock and no asynchronous clock of
its own.

The AXI4-Lite master must run on ``ctl_clk``, or on a clock in its phase at
the block's boundary, because the AXI budgets count from ``ctl_clk``.

Insertion delay
---------------

The specification limits the insertion from each clock pin to the registers
and SRAM clock pins at 595 ps on ``core_clk`` and 714 ps on ``ctl_clk``, with
at most 100 ps of skew over all levels. Registers that serve a top-level
port must lie within 30 ps of the top's mean arrival. To balance your tree,
take each clock pin as a sink whose insertion is the mean arrival at the top
level's own registers, since the port budgets count from that mean. The
block's Liberty views carry the internal arrivals in their arcs, so
chip-level timing with those views shows them directly. Their setup and
hold arcs also carry the block's own 5% OCV and the SRAM's 10%: each is a
table over the transition at the clock pin (0 to 80 ps, the clock pin's
``max_transition``) and at the input (0 to 320 ps), timed inside the block
with its derates. Their delay arcs carry no derate, so derate the block's
instance as you derate your own cells.

Inside the block the *Duqm-SRF Design Specification* (section Clock tree)
shares the insertion out as 280 ps from the pin to each partition's clock
pin and 280 ps inside the partition, with at most 40 ps of skew inside each
level. The totals are met on the signed-off layouts, and the shares inside
the levels are missed. A partition's figures are measured from its clock
pin, with a transition there of at most 25 ps (slow) and 15 ps (fast),
which the top's feeds meet (17.1 to 23.4 ps and 10.4 to 13.9 ps).

The top's clock paths to a partition's registers and to its own registers
part at the clock pin, so the 5% OCV takes both whole paths on every path
between the top and a partition. The banks' inputs from the cluster ports
and the top's registers need the most setup of any interface, while their
outputs and the hold of their inputs have margin, so the layout clocks the
banks' registers later than the top's own: their mean sits 25 ps after the
top's mean at the slow corner and 17.5 ps after it at the fast corner (the
layout's targets), and the hub's at the top's mean. The banks' port
registers therefore lie that much further from the top's mean, and the
latest arrival and the skew over all levels grow with them, within their
limits (table below).

The figures below are measured on the signed-off databases, all on
sign-off's own extraction. The mean arrivals come from sign-off
(signoff-35), the top's own port registers from the flow's final report
(close-15), and the other figures from the project's clock check through
the hierarchy (checks-close-16). Flat timing of all levels in one session
reads the ``core_clk`` latest arrival and skew over all levels within 2 ps
of the check's (checks-close-16).

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 20 16

   * - Figure
     - Limit (ps)
     - Slow (ps)
     - Fast (ps)
     - Run
   * - ``core_clk`` mean arrival at the top's own registers
     -
     - 468.7
     - 312.8
     - signoff-35
   * - ``ctl_clk`` mean arrival at the top's own registers
     -
     - 506.7
     - 330.4
     - signoff-35
   * - ``core_clk`` latest arrival, all levels
     - 595
     - 576.0
     - 390.6
     - checks-close-16
   * - ``ctl_clk`` latest arrival
     - 714
     - 542.5
     - 352.5
     - checks-close-16
   * - ``core_clk`` skew over all levels
     - 100
     - 92.3
     - 79.6
     - checks-close-16
   * - ``ctl_clk`` skew
     - 100
     - 8.6
     - 6.6
     - checks-close-16
   * - Arrival at the partitions' clock pins
     - 280
     - 231.3 to 243.7
     - 155.0 to 166.2
     - checks-close-16
   * - Latest arrival inside a partition, from its clock pin
     - 280
     - bank 334.9, hub 287.4 (over)
     - bank 224.4, hub 195.1
     - checks-close-16
   * - ``core_clk`` skew inside each level
     - 40
     - bank 67.2, hub 53.2, top 54.6 (over)
     - bank 49.8, hub 48.1 (over), top 35.6
     - checks-close-16
   * - Top's own port registers, farthest from the mean
     - 30
     - 34.9 (over)
     - 25.4
     - close-15
   * - Port registers of all levels, farthest from the mean
     - 30
     - 71.4, 25 buses over
     - 54.3, 12 buses over
     - checks-close-16

The ``ctl_clk`` registers are reached 38.0 ps later than the ``core_clk``
registers on average at the slow corner and 17.6 ps later at the fast
corner, so the AXI budgets start that much later than the core budgets.

The port registers farthest from the mean are the cluster port registers in
the banks, which are clocked 25 ps late on purpose (above). The check
names each bus over the limit with its farthest register; the farthest of
all is on ``cl1_wr_data`` (checks-close-16). Sign-off holds port registers
to 53.3 ps (5% of the core period), so it passes them. Until they are
brought within 30 ps, their ports can differ from the budgets by the
amounts above, so time them with the Liberty views rather than the budgets
alone.

Resets
======

Both resets are synchronous and active low, each on its own clock. The block
samples each reset at a port register with the 427 ps budget above, so drive
it from a register on the same clock, and assert and release it
synchronously. Inside the block each reset passes exactly two register
stages, so every register of a domain leaves reset in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 28 32

   * - Reset
     - Clock
     - Held low at least
     - Partners that you must reset with it
     - Effect
   * - ``core_rst_n``
     - ``core_clk``
     - 4 core cycles
     - the four clusters, the stream controller, and the partners of
       ``mem0``, ``mem1`` and ``net``
     - aborts every stream, clears the descriptors, busy flags, counters and
       sticky flags, empties the hub FIFOs and zeroes every credit count.
       The SRAMs keep every row that no aborted write stream or load was
       writing.
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - 4 control cycles
     - the AXI4-Lite master
     - returns CONTROL and SCRATCH to their reset values and drops any AXI
       transaction in progress without a response. Streams, counters and
       sticky flags are not affected.

The partners must be reset with the block because a reset of one domain
withdraws every valid and ready on its ports. A partner outside that reset
could wait forever for a read word or an AXI response that was dropped.
While the logic behind a port is in reset, the port takes no transfer, and
its ready, valid and credit outputs are low from edge A+2 (below). The AXI
port keeps working through a core reset alone, and every core port through a
control reset alone.

A is the first edge of the reset's own clock at which the reset is sampled
low, and R the first at which it is sampled high. Each reset passes two
register stages, so the ready, valid and credit outputs keep their values
after edges A and A+1, and STATUS and the counters hold their reset values
from edge A+2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - After the reset
     - Edge
   * - ``cmd_ready`` high
     - R+2, so the first command is taken at R+3
   * - Outbound credit pulses (``C_out_credit``) counted
     - every pulse from the one sampled at R+1
   * - Inbound credits (``C_in_credit``)
     - none until a load starts on the channel
   * - First AXI address or data handshake after a control reset
     - ``ctl_clk`` edge R+3 at the earliest

The four-state reset simulation finds no control output unknown after reset
on the RTL (ci-34) and on the signed-off netlists of all three levels, with
2,709 output checks (checks-close-12).

Handshakes and credits
======================

The cluster ports, the command port and the AXI4-Lite port use valid and
ready. A transfer happens at a rising edge where both are high, and none of
these ports needs credits. ``cmd_ready`` is high whenever the core logic is
out of reset.

The three channels (``C`` below is ``mem0``, ``mem1`` or ``net``) use credits
in both directions, one credit for one 256-bit word. Every sender starts with
no credits after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Direction
     - What your partner must do
     - Figure
   * - Inbound (loads)
     - Send one word, with ``C_in_valid`` high for one cycle, for each credit
       that the block has returned on ``C_in_credit``, in stream order and
       never without a credit. The block returns credits only while a load
       is active on the channel and only for words that the stream still
       needs, and holds at most 8 credited words.
     - A load keeps 256 bits per cycle if your partner drives its word at
       most 5 cycles after the credit pulse at the pins.
   * - Outbound (stores)
     - Return one pulse on ``C_out_credit`` for each word of buffer that you
       have, at any time, with or without a store. Keep at most 63 credits
       outstanding (credits returned less words received). Take every word
       that the block sends, since it sends none without a credit.
     - A store at 256 bits per cycle needs 9 + P credits, where P is the
       number of cycles from the edge at which your partner takes a word to
       the edge at which the block samples the credit returned for it.
       The loop is 8 cycles inside the block to the word on ``C_out_data``,
       and your partner takes it one edge later. A partner with P = 1
       reaches full rate with 10 credits (measured in bench-3, ``stores``
       run).
       Fewer credits only slow the store.

Unused outbound credits are kept for the next store. Each channel has one
stream slot, so a load and a store never overlap on the same channel.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Use
   * - ``scan_en``
     - shift enable of every scan flop and test enable of every clock gate.
       Hold it low in functional mode and high for the whole shift.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 7, on ``core_clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain 8, on ``ctl_clk``

Every flop is a scan flop, and no chain mixes clocks. There is no test-mode
port. Shift runs at 100 MHz on both clock ports, which stay related as in
functional mode. Capture cycles run with ``scan_en`` low, and the functional
constraints time them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Chain
     - Clock
     - Path
     - Length (scan flops)
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[i]``, hub, bank 0, bank 1, bank 2, bank 3, an eighth of the
       top's own core flops, ``scan_out[i]``
     - 3,301 to 3,360
   * - 8
     - ``ctl_clk``
     - ``scan_in[8]``, the top's control flops, ``scan_out[8]``
     - 135

The lengths are those of the scan shift check on the signed-off netlists of
all three levels (checks-close-12). It shifted all 26,785 scan flops through
the nine chains in 3,616 cycles, and no sequential cell is off a chain.
Inside the partitions the core chains hold 537 to 543 flops a bank and 906
to 941 in the hub.

The ASAP7 scan flop has only an inverted output, so a chain can invert
between stages. The hand-off carries no separate scan description, so take
the chain order and polarity from the delivered netlists. In the RTL the scan
outputs are tied low, because the flow stitches the chains, so only the
netlists can shift.

Power
=====

The block has one supply domain with two rails, ``VDD`` and ``VSS``, and no
power switching. Its supply pins are the top level's M7 straps, which run
north to south over the whole die. Each is 0.544 um wide, and ``VDD`` and
``VSS`` straps alternate every 5.4 um, so each rail has a strap every
10.8 um. Connect your M8 straps to them with V7 vias. Inside the block the
top's grid joins the partitions' M6 straps from M7.

The specification allows a static IR drop of 2% per rail inside the block,
shared between its levels because their drops add. Each partition may drop
1.0% from its M6 pins, and the top 1.0% from its M7 pins. The block's 2%
starts at its M7 pins, and the drop in your grid above them lies outside it.

.. list-table::
   :header-rows: 1
   :widths: 40 14 28 18

   * - Level
     - Share
     - Measured
     - Run
   * - ``srf_bank``, from its M6 pins
     - 1.0%
     - ``VDD`` 0.41% (2.85 mV), ``VSS`` 0.42% (2.96 mV), estimate
     - signoff-18
   * - ``srf_hub``, from its M6 pins
     - 1.0%
     - ``VDD`` 0.18% (1.24 mV), ``VSS`` 0.17% (1.22 mV)
     - signoff-22
   * - ``srf``, from its M7 pins
     - 1.0%
     - ``VDD`` 0.83% (5.83 mV), ``VSS`` 0.67% (4.71 mV), estimate
     - signoff-28
   * - Through the hierarchy, worst partition and top
     - 2%
     - ``VDD`` 1.240%, ``VSS`` 1.096%, estimate
     - checks-close-12

The bank's drop, and with it the top's and the sum, rests on the SRAM power
described below and is an estimate. In signoff-28 the top counts each
partition at the power of its own sign-off run, and the worst drop of each
rail lies over a bank (``VDD`` over bank 0, ``VSS`` over bank 3).

One part of the drop is not measured. The specification takes the block's
sources as the points where your M8 straps cross its M7 straps, but no M8
pitch has been set, and every recorded run, signoff-28 included, fed each
rail over all of its M7 pin shapes, that is over the whole length of the
straps. The drop along the straps between your vias is therefore not
counted.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Level
     - Power on the testbench's workload
     - Run
   * - ``srf_bank``, each of four
     - 33.2 mW, 24.7 mW of it in the four SRAMs (estimate)
     - signoff-18
   * - ``srf_hub``
     - 3.7 mW
     - signoff-22
   * - ``srf``, own cells
     - 6.5 mW
     - signoff-28
   * - ``srf`` with both partitions, the whole block
     - 143.1 mW (estimate)
     - signoff-28

The block holds 16 ``fakeram_256x128`` SRAMs, four in each bank. The
specification takes each at 3.5 mW, which sign-off adds to the power that the
SRAM's typical-only Liberty view gives. The figures above are those of the
signed-off layouts at the typical corner. Their activity comes from a
simulation of the workload without cell delays, so glitch power is not
included.

Hand-off
========

``make handoff`` collects both revisions of every level into
build/handoff, one folder for each revision and level. It first builds what
is out of date, which is the routed revision A with its views, and then
revision B (``make revb``). Revision A is taken from the folders that its
sign-off configurations judge (build/srf_bank, build/srf_hub and
build/srf_top), and revision B from build/srf_bank_revb, build/srf_hub_revb
and build/srf_top_revb::

    build/handoff/
      MANIFEST.tsv
      reva/srf/        srf.gds  srf.lef  srf_slow.lib  srf_typ.lib  srf_fast.lib
                       srf.v  srf.spef
                       srf_func_slow.sdc  srf_func_typ.sdc  srf_func_fast.sdc
                       srf_shift_slow.sdc  srf_shift_typ.sdc  srf_shift_fast.sdc
                       srf_func_signoff.sdc  srf_shift_signoff.sdc
      reva/srf_bank/   the same files, named srf_bank
      reva/srf_hub/    the same files, named srf_hub
      revb/srf/, revb/srf_bank/, revb/srf_hub/

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - LEVEL.gds
     - layout. ``srf.gds`` is the merged GDS that the top's flow writes, with
       both partitions in it and their via cells renamed by partition so that
       the merge does not join them with the top's.
   * - LEVEL.lef
     - abstract of the routed layout, with obstructions over the layers that
       it uses
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - timing model at each corner, written from the extracted parasitics one
       corner a session and without a driving cell on the clock ports. The
       ``srf`` models include the partitions through their own views.
   * - LEVEL.v
     - final netlist. ``srf.v`` instantiates ``srf_bank`` and ``srf_hub`` as
       blocks.
   * - LEVEL.spef
     - extracted parasitics of that level alone, from sign-off's own
       extraction, which the Liberty views and the sign-off runs read. It
       extracts with the kit's single RC model, so its three corners' files
       are equal (the collection checks that they are) and each level has
       one SPEF for every corner.
   * - LEVEL_MODE_CORNER.sdc
     - plain constraints of the functional (``func``) or scan shift
       (``shift``) mode at the slow, typical or fast corner, which OpenSTA
       reads without any script
   * - LEVEL_MODE_signoff.sdc
     - the mode's constraint files as the level's sign-off configuration
       reads them, joined in its order with a header that names them. In
       revision B the functional mode of ``srf`` and ``srf_hub`` reads the
       revision A constraints first and then the 555 ps memory budgets.

Use the plain constraints. The project's own constraint files, joined in the
``signoff`` files, source the SDC procedures of the ``signoff`` installation
(sdc.tcl), which you will not have. Those procedures count every port budget
from the mean clock arrival at the level's own registers in the layout being
timed. After the clock tree they do this by naming one register clock pin,
the one whose arrival lies nearest the mean at the corner being timed, as
the ``-reference_pin`` of every input and output delay of that clock. The
timer then takes the arrival at that pin afresh at whatever corner it runs,
but the choice of pin was made at one corner, and the register nearest the
mean differs from corner to corner. The budgets of one corner's file are
therefore a little off at another corner, so the hand-off carries one plain
file for each mode and corner. Read each at its own corner only, with the
Liberty of that corner. The top's functional constraints take their
reference through a procedure of their own, ``srf_port_reference``: with
one corner loaded, as in the hand-off's sessions, it gives the same
reference pin and no offset; with several corners loaded, as in the
implementation flow, it adds to each budget the offset that brings it, at
the corner where it binds, to the reference of a session of that corner
alone.

scripts/handoff_sdc.tcl writes each plain file in an OpenROAD session of its
own. It reads the routed database, sign-off's extraction, the Liberty of one
corner (at the top, with the partitions' views of the same corner), and the
mode's constraint files in the order of the level's sign-off configuration,
against the built tree with the clocks propagated, as the flow does after
clock tree synthesis. It writes the constraints back with OpenSTA's
``write_sdc``, and the file keeps ``set_propagated_clock`` for each clock.
It then reads the written file alone in a fresh session and compares the
two timings. The file is kept only if:

* it sources no script,
* the worst setup and hold slack agree within 0.1 ps,
* the same number of endpoints and ports have a setup and a hold check, and
* the setup and hold slack of every endpoint and of every port agree within
  0.1 ps. A port's slack is that of the worst path through it, so a budget
  that moved on a port whose paths are not the worst at their endpoints
  still shows.

The plain files give times in ps and capacitances in fF, the units of the
ASAP7 Liberty. They name instances, pins and library cells as the delivered
netlist and Liberty do, so use them with those files. The SRAM derates name
the library cell ``fakeram_256x128/fakeram_256x128``, which is the library
and cell name of the ASAP7 platform's view. The delivered SPEF is sign-off's
own extraction, so timing with the plain files and the delivered SPEF reads
the parasitics that sign-off reads.

To place the block you need ``srf.lef``, ``srf.gds`` and the three ``srf``
Liberty files of the revision that you use. For flat timing or a gate-level
simulation you need the netlists and parasitics of all three levels. The SRAM
has no view in the hand-off, so take the LEF and Liberty of
``fakeram_256x128`` from the ASAP7 platform. Its Liberty is typical only, so
the SRAM's timing in every corner's view rests on the typical figures and is
an estimate.

MANIFEST.tsv has a header row and one row for each file, with these columns:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Value
   * - revision
     - ``reva`` or ``revb``
   * - level
     - ``srf``, ``srf_bank`` or ``srf_hub``
   * - kind
     - ``gds``, ``lef``, ``liberty``, ``netlist``, ``spef``, ``sdc`` for
       the plain constraints or ``sdc_signoff`` for the joined constraint
       files
   * - corner
     - ``slow``, ``typ`` or ``fast`` for Liberty and plain constraints,
       ``all`` for SPEF and the joined constraint files, and ``-`` otherwise
   * - mode
     - ``func`` or ``shift`` for constraints, and ``-`` otherwise
   * - path
     - the file, relative to build/handoff
   * - bytes
     - size of the file
   * - sha256
     - SHA-256 of the file
   * - commit
     - the checkout's commit when the collection was made
   * - tree
     - ``clean`` if the checkout had no change against that commit, else
       ``modified``

The commit and tree columns describe the checkout at collection time. The
views were built earlier by make, which redoes a stage whenever the content
of its inputs changes. The plain constraints are written by the collection
itself into build/handoff_sdc, with a log for each file there.

The collection checks every file before it copies any. If a view or an input
of the plain constraints is missing or empty, if a plain file fails its
comparison, is older than anything that it is written from or sources a
script, it names each such file, exits with status 1 and writes no
manifest. It removes an earlier collection first, so a manifest in
build/handoff always belongs to a complete collection. ``make
handoff-faults`` runs the collection on fake build folders, once whole and
once each with a missing view, an empty view, a stale plain file, a plain
file that sources a script and a corner's extraction that differs from the
delivered one. ``make handoff-sdc-faults`` writes the hub's
plain functional constraints at the slow and fast corners and shows that the
comparison fails on a copy that sources a script, on one with a budget 1 ps
off, on one with a lost budget, and on the slow file read at the fast
corner.

No collection of both revisions has been made yet. The revision B top's final
stage takes the ECO's routed database through the stock final report, merges
the revision B partitions' GDS and writes the top's own views from the
revision A constraints followed by the revision B memory budgets. No run of
it is recorded yet.

Revision B
==========

Revision B serves the next chip floorplan, in which the network interface
sits at the arm's east end and the memory PHY farther off. Use it only once
the memory controller's new budget is approved.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Revision A
     - Revision B
   * - Memory channel budgets
     - 427 ps in and out
     - 555 ps in and out
   * - Network budget
     - 480 ps
     - 480 ps
   * - Network pins
     - foot, north edge, x 69.6 to 89.5, on M3, M5 and M7
     - arm, east edge, y 285.5 to 320, on M4 and M6
   * - Network route inside the block
     - down the corridor to the hub
     - along the spine's reserved tracks, with at most 3 LVT repeaters a net
   * - Hub and banks
     - as built
     - pins and layout unchanged: the hub meets the revision B memory
       budgets as built (signoff-23, signoff-24)
   * - Clock tree
     - as built
     - unchanged, with insertion delays within 5 ps of revision A
   * - Changed instances
     -
     - at most 2% of each partition's and 25% of the top's own
   * - Outline and every other pin
     - as built
     - unchanged

Revision B has been tried as a global route of its network bus on a copy of
the revision A top, on the earlier outline (revb-1), and its ECO stage
(``make top-revb``) passed its change step on a copy of top-route-1
(revb-eco-1). Its sign-off configurations exist for every level. No routed
revision B layout of the top, and no view of one, is recorded yet. Both
partitions keep their revision A layout and views in revision B: the hub
meets the 578 ps memory budgets at its pins as built, setup +43.0 ps in
sign-off with its worst path not a memory path (signoff-23, signoff-24;
the hub of signoff-3 had missed them by 20.0 ps at ``mem1_in_valid`` on the
flow's parasitics, handoff-sdc-1), and every partition register's clock
arrives as in revision A (clock-revb-2). The hub's repair under those budgets
(``make REVB_ECO_srf_hub=hub-revb-eco``) stays in the flow, and stops with
RSZ-0074 on the revision A hub (close-11).

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - Figure of the trial (revb-1, estimates from global routing)
     - Result
     - Limit
   * - Overflow on the network nets
     - 0
     - 0
   * - Repeaters a net
     - 3
     - at most 3
   * - Setup slack at the slow corner, network inputs / outputs
     - +6.1 / +77.4 ps
     - 0
   * - Hold slack, both corners
     - +133.0 ps
     - 0
   * - Changed top cells
     - 1,548 of 12,179
     - 3,044
   * - Clock cells changed
     - 0
     - 0
   * - Share of the bus on M6
     - 58.2%
     -

Not yet measured for the top's revision B: the insertion delays against
revision A, setup at the fast corner, the 555 ps memory budget and the whole
revision on a routed layout.

Status of the views
===================

The partitions' figures in this section come from views whose setup and
hold arcs carry the partition's OCV, with the SRAM's hold check derated by
10% (close-13, close-14). Both partitions were built from synthesis by
``make`` (close-13); the bank's repair after routing ran at 41772a2 and its
final stage with the SLVT swap at 2595f32 (close-14). The top was routed
at 834e2db on the partitions' views written from sign-off's extraction,
with the banks clocked 25 ps after its own registers (close-15). The
routers left no fault at any level, and ``signoff run --record`` passed
every level in the runs below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 12 12 12 14

   * - Level
     - Run
     - Verdict
     - Setup, slow
     - Hold, fast
     - Clock slew
     - IR drop, worst rail
   * - ``srf_bank``
     - signoff-32
     - ``SIGNOFF PASS``, 28 checks
     - +18.3 ps
     - +10.0 ps
     - 44.3 ps
     - 0.42% (estimate)
   * - ``srf_hub``
     - signoff-29
     - ``SIGNOFF PASS``, 27 checks
     - +42.9 ps
     - +7.3 ps
     - 47.1 ps
     - 0.18%
   * - ``srf``
     - signoff-35
     - ``SIGNOFF PASS``, 29 checks
     - +25.5 ps
     - +4.8 ps
     - 25.1 ps
     - 0.84% (estimate)

Slack into and out of the SRAMs rests on the SRAM's typical-only Liberty
view at every corner and is an estimate. The bank's worst setup path
(signoff-32) ends at an SRAM's write data; those of the hub and the top do
not touch an SRAM. ASAP7 has no LVS deck and no antenna
rules, so sign-off's LVS traces the metal and vias of the GDS to the cells'
pins without extracting devices, and no antenna check runs. Its DRC deck
runs on a sample of windows at every level, and
the SRAMs enter DRC and LVS as their LEF pins only.

Flat timing of all three levels on sign-off's extraction passes in both
modes (setup +7.6 ps slow, hold +2.8 ps fast in the functional mode;
checks-close-16). Its 1,953 drivers without parasitics all drive no load:
the clock trees' dummy loads, 36 buffers of the top and one clock buffer
in each bank left without loads by the repairs, and the four AXI address
inputs that are not decoded (close-16).

The Liberty views, the project's flat run and the hand-off's SPEF rest on
sign-off's own extraction of each level (one SPEF for every corner). The
flow's own extraction reads the bank slower: on it the bank alone misses
setup by 48.3 ps (close-14), where sign-off reads +18.3 ps (signoff-32);
the two part by 35 to 67 ps on the bank's worst paths (close-11,
close-14).

These items are still open:

* The specification's clock shares inside the levels are missed: the
  insertion inside each partition, the skew inside each level and the port
  registers' distance from the top's mean (section Clocks, checks-close-16).
* The hub's utilization is 48.3%, under the specification's band of 49 to
  50% (close-11).
* The partitions' revision B sign-off runs end ``SIGNOFF OPEN``, open only
  on the frozen check and the goals that take their figures from it. The
  check refuses to compare a layout with itself, and revision B of both
  partitions is revision A's layout unchanged (signoff-33, signoff-34,
  and again signoff-36, signoff-37).
  ``make revb-same`` finds every file of their revision B folders equal to
  revision A's (close-11).
