=========================
Duqm-SRF Design Review
=========================

Before design work began, the plan was checked against the requirements by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults that a failing case could
show were kept. The *Duqm-SRF Design Specification* carries every fix below.

Bench runs are named by their plusargs (``+test=NAME``), and flow runs by
level and stage. A run marked planned does not exist yet. This table records
what covers each case, not whether it passes, which the run records give.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 8 9 33 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - A full-rate store's partner stops returning credits. About five words
       a bank are already in the lane registers or on their way, and the
       outbound side holds one, so words are lost.
     - The hub pulls one word from the banks for each credit it holds. The
       integration notes give the credits a partner needs.
     - ``+test=stores``
   * - DR-02
     - serious
     - Network words that arrive before slot 6 has a stream, or between two
       streams, queue in the FIFO. The FIFO drains only at the arrival rate,
       so every later word takes about 9 cycles against the limit of 5.
     - Credits are returned only for words that an active stream has room
       for, and the FIFO is bypassed when empty.
     - ``+test=network``
   * - DR-03
     - serious
     - The refill margin was counted as 3 cycles where the cycle table gives
       4, and an output register at the port made the refill 6. Four cluster
       slots in lockstep with a memory load then stall in every row at
       ``SB_DEPTH`` 2.
     - The arbiter takes requests straight from the banks' entry state
       registers, and read data loads the port register directly. The refill
       is 4 cycles and the grant margin 5.
     - ``+test=lockstep``, ``+test=workload``
   * - DR-04
     - serious
     - A core reset ends in mid-traffic. The partner, reset with the block,
       sends in its first cycle while the hub's input register is still in
       reset, so a word and its credit are lost and the load never completes.
     - Every sender starts with no credits, a receiver returns credits only
       once out of reset, and every unit of a domain leaves reset in the same
       cycle.
     - ``+test=core_reset``
   * - DR-05
     - serious
     - In revision B the hub's network pins were to move to its upper east
       edge (y 303 to 339), which faces the notch. Over the hub the top has
       only vertical M7, so the bus on horizontal spine tracks cannot reach
       them.
     - The hub's network pins face the spine at y 285 to 320 in both
       revisions, above the lane pins at y 199 to 285. A 20 um corridor east
       of the hub carries the revision A route, and the hub is unchanged in
       revision B.
     - ``srf`` global route of the revision B bus on the revision A
       floorplan (revb-1, no overflow), floorplan check of the hub's pin zones
       (``scripts/check_floorplan.tcl``, in CI)
   * - DR-06
     - serious
     - Event counters on ``ctl_clk`` see a core event only at every second
       core edge, so a one-cycle event in the other cycle is lost (about 3 of
       6 grants every 8 cycles in the workload).
     - Counters and sticky flags live on ``core_clk`` and are read as held
       values. Clears last one core cycle.
     - ``+test=axi``, ``+test=workload``
   * - DR-07
     - serious
     - A control reset alone, with no AXI write, gives a register bank behind
       its clock gate no edge, so a read right after the reset returns the
       old value. A valid flag in a gated lane group survives a core reset
       the same way.
     - A gate whose group has reset values is enabled while its reset is
       asserted, and valid flags stay outside gated groups.
     - ``+test=core_reset``, ``+test=ctl_reset``
   * - DR-08
     - minor
     - A reset of one domain withdraws a valid that a partner outside the
       reset still waits on (an AXI read held by RREADY, a cluster read held
       by backpressure), and the partner hangs.
     - Each reset also resets the partners on its ports, as the integration
       notes state. The testbench resets its models the same way.
     - ``+test=core_reset``, ``+test=ctl_reset``
   * - DR-09
     - serious
     - The hub's 9,216 flops take 3,359 um2, 80% of what 50% of 60 x 140 um
       allows, so the hub lands at 54 to 62% after port buffers and repair.
     - The hub is about 60 x 165 um, re-derived after the first synthesis.
     - ``srf_hub`` placement summary, utilization (run place-1: 46.5% placed,
       51.4% after the clock tree), floorplan check in CI
   * - DR-10
     - serious
     - In revision B the network output has 555 ps after the budget and the
       uncertainty, and its 470 um path takes 420 to 500 ps with derate. A
       hub register 100 ps off the top's mean clock arrival misses by up to
       87 ps, and no clock cell may change in revision B.
     - Registers behind top-level ports lie within 30 ps of the top's mean
       clock arrival, and the revision B bus runs on M6 with LVT repeaters
       (about 245 ps).
     - flat timing of revision B at the slow corner with the port-register
       skew (planned)
   * - DR-11
     - minor
     - The grant budget of about 900 ps left out the clock skew and the clock
       OCV. About 790 ps remains, and the slot field through the seven-way
       write mux to ``wd_in`` (about 700 ps) binds.
     - Both budgets are given apart.
     - ``srf_bank`` placement summary, grant address and write-data paths
       reported apart (run place-1)
   * - DR-12
     - minor
     - Bank 0's north edge lies mostly under the hub, so pins spread along it
       face only the 8 um channel, about 220 usable tracks for about 250 pins.
     - Every bank has its lane, grant, status and clock pins in the east
       40 um of its north edge.
     - floorplan check of the bank's pin zones (in CI), ``srf`` global route
       (top-grt-1 and top-grt-2, no overflow)

Second reading
==============

A second reading of the revised plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 8 9 33 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - serious
     - A partner that leaves reset with the block returns its outbound credits
       in its first cycles, while the hub is still in reset. The credits are
       lost, and a store waits for them forever.
     - The credit input register has no reset, every unit has exactly two
       reset stages, and each reset lasts at least 4 cycles.
     - ``+test=stores`` (ten credits pulsed from the first cycle after a core
       reset give one word per cycle, and a partner with two credits gets
       every word), ``+test=core_reset``, model ``srf_credit.m``
   * - DR-14
     - serious
     - With both memory slots storing ahead of it in priority, an inbound
       network slot waits so long for its grant that a new piece lands in a
       slice entry still waiting to be written to the SRAM.
     - A store slot is granted at most once in any 4 cycles, which keeps an
       inbound slot's wait at 2 cycles or less. Each bank asserts that no
       entry is written while full.
     - ``+test=network`` (both stores started at four phases of a full-rate
       network load, data and network credit flow checked)
   * - DR-15
     - serious
     - The plan left the end of ``cmd_busy`` open, so a slot could be reused
       while its last row was still on the way to the SRAM or a cluster still
       waited for its last words.
     - ``cmd_busy`` stays high until the last row is in the SRAMs, every
       cluster has taken its last word, or the last store word has left, and
       falls at most 4 cycles later.
     - ``+test=commands`` (a read with stalled clusters, then a write of its
       rows in the cycle ``cmd_busy`` falls; a store, then at once a store
       from another start bank; a store, then at once a load of the same rows)
   * - DR-16
     - serious
     - A cluster write port that keeps ``wr_ready`` high after its stream's
       last word takes the next stream's first word into the old stream.
     - The bank counts the words of each write stream and holds ``wr_ready``
       low after the last one.
     - ``+test=writes`` (``wr_valid`` held high with the next stream's first
       word, no word taken until the next stream starts)

Inbound FIFO sizing
===================

Each hub channel had an inbound FIFO of 8 words of 256 bits. The
specification now gives each channel's worst-case occupancy (section Inbound
FIFO occupancy), and the ``mem0`` FIFO, which no legal traffic reaches, was
removed. A reading of that change, with the specification and the change
alone, worked back-to-back ``mem0`` streams, a stream start beside a grant or
a core reset, loads and stores on one slot, every start bank, bank lag, a low
can-grant flag, scan and AXI writes through the RTL. Each holds. It found the
following.

.. list-table::
   :header-rows: 1
   :widths: 8 9 33 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-17
     - minor
     - The proof of the ``mem0`` bound starts one stream per channel after a
       reset, so back-to-back streams, a switch between load and store and a
       reset mid-stream lie outside it. An unbounded proof of those cases did
       not finish.
     - The specification states the scope. A second harness covers those
       cases to 34 cycles, and fails when the grant pulse is one cycle late.
     - ``make -C model fifo`` (tasks ``mem0``, ``multi_bmc``,
       ``multi_late``), ``+test=contention``
   * - DR-18
     - minor
     - The credit model ``srf_credit.m`` still gives its channel an inbound
       FIFO and a slot that can lose arbitration, which ``mem0`` no longer
       has.
     - The specification says which channels the model stands for. The model
       is not changed.
     - ``make model`` (``mem1`` and ``net`` only)
   * - DR-19
     - minor
     - ``srf_hub_fifo`` accepts any depth, but its pointers wrap correctly
       only at a power of two and its count holds at most 15. A depth of 1
       would lose words. The hub uses 8 and no FIFO at all.
     - The RTL is not changed for a depth that is not used. A design check
       binds a checker into every ``srf_hub_fifo`` of the top, and the
       elaboration stops unless the depth is a power of two from 2 to 15.
     - FIFO depth check of the top (``scripts/check_hub_fifo_depth.sh``,
       in CI), which CI also runs on ``srf_hub_channel`` at depths 3 and 1,
       where it must fail

Closure findings
================

The closure pass read each violation class back to its cause. These rows
record what it found in the plan and the flow.

.. list-table::
   :header-rows: 1
   :widths: 8 9 33 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - serious
     - With the two SRAMs of a pair stacked at each side of the bank, every
       bit's write net and read mux join pins 84 um apart, so 512 wires run
       north-south across the channel, and global routing overflowed on the
       vertical layers at the stock M3 reservation.
     - Each pair has a column of its own, bits 127:0 below bits 255:128, so
       the pins of a bit face each other at the same height.
     - global route of the bank (close-1), floorplan check of the SRAMs'
       columns and rows (CI)
   * - DR-21
     - serious
     - The register tree's few ungated leaves lie up to 80 um from an SRAM,
       so an SRAM fed from the nearest leaf came 22 to 57 ps after the
       registers and the SRAMs' hold could not be repaired.
     - Each SRAM is fed from the ungated clock net nearest it in arrival,
       with a delay buffer where it stays early.
     - bank clock tree summary (close-1)
   * - DR-22
     - minor
     - At the 50% target the hub's vertical layers are the fullest of any
       level (M3 78%), since ``mem1`` and the network enter above the lanes
       that they feed.
     - Both memory channels' pins lie level with the lane pins, bit by bit,
       and the top places each memory port level with its hub pin. A
       partial blockage thins the cells where the network's bits run down
       into the lane band.
     - hub global route (close-1, attempt 4: no overflow), floorplan check
       of the hub's pin zones (CI)
   * - DR-23
     - serious
     - The repair after routing timed setup with ``scan_en`` free, as the
       flow's constraints leave it, and so worsened paths that sign-off
       never times.
     - The repair stage reads the level's constraints in the sign-off modes.
     - eco-2

Found sound
===========

The following were worked through and hold: the 75% bank-cycle and
768-bit figures, the sustained workload with independent ports, the network
latency of 5 cycles once the FIFO is bypassed, row wrap and the placement of
channel pieces, chains that do not mix clocks, the order in which the
revision B memory budget binds, the spine's track count, the lane segments,
the insertion delay split, the IR drop split, the SLVT cap and the revision B
change allowances.
