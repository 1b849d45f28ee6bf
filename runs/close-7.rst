=======================================================================================================
close-7: clock leaves, SRAM clock feeds and a late register leaf; both partitions from their clock tree
=======================================================================================================

Both partitions ran again from their clock tree, on the placed databases of
close-6 (64ffd5f; the stages up to placement are unchanged since), after
three changes to the clock tree stage (e601976, f3c35aa, 63803e2) and
with the mended scan reorder (f5f364b, f8b4fcc). Four threads up to global
routing, six for the hub and ten for the bank after it, side by side.
The clock tree trials ran in scratch folders from the same placed
databases with the stage's scripts as committed at each step, and the
commit each figure comes from is named with it. Figures are from the stage
logs (``SUMMARY`` lines, the clock tree hook's own lines) and from short
scripts outside the repository that list each clock net's register pins
and their places, and each register's clock arrival at the slow corner
after the clock tree stage.

Clock leaves of the hub
=======================

signoff-6 failed the hub's clock slew on 21 register clock pins of one leaf
net (72.75 ps against 60 ps at the typical corner), a leaf of the
``g_chan[1]`` inbound FIFO's entry 0 that spans 88.6 um. In the hub's clock
tree database (f5f364b), 168 clock nets have register pins spread over more
than 30 um, and 293 register clock pins lie more than 25 um from the median
of their leaf's pins (up to 79.7 um). The leaves are clusters of the tree
builder's sink clustering, which the stage asks to keep within a diameter
of 30 um (``-sink_clustering_max_diameter 30``); the builder reports that
it found its clusters at that diameter (``CTS-0204``), yet one of the
entry's leaves holds nine registers between y = 76 and 100 um and one at
y = 161.5 um. Neither size nor diameter removes these stragglers (scratch
clock tree runs on the hub's placed database, f8b4fcc's scripts):

.. list-table::
   :header-rows: 1

   * - Clustering
     - Clock nets with register pins over 30 um apart
     - Widest
   * - size 20 (builder's choice 30), diameter 30 (the stage's setting)
     - 168
     - 94.5 um
   * - size 10, diameter 30
     - 139
     - 85.1 um
   * - size 12, diameter 20
     - 151
     - 84.8 um
   * - the builder's own size and diameter
     - 140
     - 94.8 um

The stage now moves such registers after the tree is built
(``flow/scripts/cts_leaf_outliers.tcl``, first in the partitions' clock tree
hook): a register more than 25 um from its leaf buffer goes to the nearest
leaf buffer of the same tree within 25 um (same clock net above the chain
of buffers, same first net below it and same depth, since the builder hangs
the clock gates on a shallower tree of their own under the same clock). The
first form (e601976) gave every group of remaining registers a twin of
its leaf buffer fed from the nearest leaf's feed. On the bank that made 90
twins for 142 pins, and on the hub 20 for 57; the hub's global route then
read setup -13.0 ps. Since 63803e2 a twin serves a group of at least three
registers, at most two twins share one feed net, and any other far register
goes to the nearest leaf of its tree where that is nearer than its own.

.. list-table::
   :header-rows: 1

   * - Hub, clock tree stage
     - e601976 (run at f3c35aa, whose change reaches SRAMs only)
     - 63803e2
   * - Register pins over 25 um from their leaf buffer, before
     - 302 (up to 66.0 um)
     - 302 (up to 66.0 um)
   * - Moved within 25 um / to twins / nearer beyond / kept
     - 245 / 57 to 20 twins / - / -
     - 245 / 41 to 8 twins / 10 / 6
   * - Farthest register pin from its leaf buffer, after
     - 25.0 um
     - 42.9 um
   * - Clock at the slow corner after the tree: min / mean / max
     - 262.5 / 280.4 / 324.1 ps
     - 262.5 / 279.9 / 314.5 ps
   * - After global route: setup / hold at the fast corner
     - -13.0 / +10.1 ps
     - +12.7 / +9.4 ps
   * - After global route: port registers, farthest from the mean
     - +36.8 ps
     - +25.7 ps

SRAM clock feeds of the bank
============================

Each SRAM has its own clock buffer at its clock pin, fed from whichever
ungated clock net near the pin brings it nearest the registers' mean. With
the six nearest nets as the only candidates, all of them leaf nets of the
register tree or of the clock gates' tree, the bank's SRAMs came up to
+44.8 ps after the mean after the clock tree (u_sram0_west, e601976), and
hold repair left -20.8 ps at the fast corner at u_sram0_west's write data
(close-6's global route at f5f364b read u_sram0_east +42.7 ps, a register
spread of 99.8 ps and setup -36.1 ps). The search also started with every
SRAM's buffer on the clock port, so that its first round measured each SRAM
with the others loading the port.

Since f3c35aa the candidates are the six nearest nets and the nets one and
two buffers above each, a buffer stays unfed until its first search, and a
candidate's cost is its SRAM's distance from the mean plus the delay that
it adds to a register behind each leaf of the register tree. The cost's
second term comes from a scratch run that took the nearest nets and those
above by the SRAM's offset alone: all four SRAMs went onto the net below
the register tree's root, within -13.2 to +1.8 ps of the mean, but the port
registers on that tree came +49.0 ps after the mean (+32.7 ps before),
against the 53.3 ps that sign-off allows a port register.

A late register leaf of the bank
================================

At global route the bank's port registers reached +79.4 ps from the mean
(f3c35aa) and +78.9 ps with 63803e2's leaf rules but without the step
below (scratch run), at the three ``g_cluster[0]`` index registers. The clock path read at global route:
their leaf buffer sits in the bank's south, 87 um from its branch buffer
among the register tree's other leaves in the north, and the wire between
them takes 93.8 ps at the slow corner. The bank's clock tree stage now
runs a step of its own after the SRAM feeds (``cts_late_leaves.tcl``, named
by the Makefile's ``cts_level_srf_bank``): a leaf of the register tree
whose registers come more than 25 ps after the mean on the placement
estimate is fed from the net above its branch buffer, where that brings it
nearer. Two leaves moved (+35.1 to -16.0 ps and +32.9 to -29.0 ps on the
estimate).

.. list-table::
   :header-rows: 1

   * - Bank
     - f5f364b (close-6)
     - e601976
     - f3c35aa
     - 63803e2
   * - After the tree: hold at the fast corner
     - -6.0 ps
     - -20.8 ps
     - -9.9 ps
     - -3.9 ps
   * - After the tree: SRAMs from the registers' mean, slow
     - not read
     - -1.1 to +44.8 ps
     - -19.3 to +22.5 ps
     - -9.3 to +22.9 ps
   * - After the tree: port registers, farthest from the mean, slow
     - not read
     - +32.7 ps
     - +32.3 ps
     - +31.5 ps
   * - After global route: setup / hold
     - -36.1 / +2.3 ps
     - not run
     - -39.9 / -6.1 ps
     - +10.7 / +8.8 ps
   * - After global route: registers min / mean / max, slow
     - max 403.4 ps, spread 99.8 ps
     - not run
     - 282.6 / 309.2 / 388.6 ps
     - 284.2 / 307.7 / 346.7 ps
   * - After global route: SRAMs from the mean
     - u_sram0_east +42.7 ps
     - not run
     - -18.2 to +63.0 ps
     - -5.1 to +36.0 ps
   * - After global route: port registers, farthest from the mean
     - not read
     - not run
     - +79.4 ps
     - +39.0 ps

The partitions' runs at e601976 and f3c35aa were stopped in their global
or detailed routes once these figures were read; the runs below are at
63803e2, whose clock tree and global route results equal the scratch runs'
to the tenth of a picosecond.

Detailed routes at 63803e2
==========================

.. list-table::
   :header-rows: 1

   * - Level
     - Threads
     - Faults after the router
     - Detailed route, wall time
     - Peak memory
     - Routed timing before repair (flow's extraction)
   * - ``srf_hub``
     - 6
     - 0 (1 after the pass before the last)
     - 44 min 1 s
     - 13.9 GB
     - setup +28.7 ps, hold at the fast corner +2.0 ps, 429 pins over the 320 ps slew limit, registers' clock mean 292.0 ps, latest 328.4 ps
   * - ``srf_bank``
     - 10
     - 0
     - 44 min 55 s
     - 16.5 GB
     - setup -45.9 ps (TNS -779.1 ps), hold -0.7 ps, 296 slew pins, clock mean 306.8 ps, latest 346.7 ps

The bank's worst routed path is the requirements' named risk: the
``grant_slot[0]`` input (300 ps of input delay after the clock's 295.5 ps
mean) through an AND3, three buffers of the placement, an OA211x2 of
180.6 ps and two OR4 gates to ``u_sram0_west``'s write data, whose clock
arrives 270.6 ps after the source, 24.9 ps before the mean (it read
+6.8 ps at global route).

Repair after routing, first pass
================================

.. list-table::
   :header-rows: 1

   * - Level
     - Repair (estimate)
     - Routing attempts
     - Repair routed and extracted
     - Check of the written DEF
   * - ``srf_hub``
     - 149 added, 4 resized, 286 nets; setup +28.7 ps, hold +10.0 ps, 0 slew pins
     - two stopped on a pin without access (``DRT-1231``: two ``SE`` pins, then a ``D`` pin), each net added; the third routed 289 nets to 0 faults in 34.2 minutes
     - setup +29.0 ps, hold +8.8 ps, 6 slew pins up to 360.7 ps (scan-enable buffers' inputs ``place5566`` and five more), clock change -2.2 ps
     - 2 faults between changed and held nets, 18 on changed nets alone, 292 elsewhere
   * - ``srf_bank``
     - 416 added, 23 resized, 843 nets; setup +11.5 ps, hold +10.0 ps, 0 slew pins
     - one, 843 nets to 0 faults in 38.8 minutes
     - setup -37.7 ps (TNS -786.5 ps), hold +9.1 ps, 12 slew pins, clock change -2.4 ps
     - 6, 19 and 376

The bank's repair again does not hold once routed: on its estimate setup
reaches +11.5 ps, routed and extracted -37.7 ps, which the second pass,
repairing on the first pass's extraction, is for. Both second passes
stopped at once in the slew repair with ``RSZ-0074`` (a net's global route
reaching one of its two pins: the hub's ``_17669_``, the bank's
``u_sram0_east.wdata[1]``). A later pass starts from the database read
from the routing step's DEF with the guides that the first pass wrote; a
later pass routed the whole design globally again first in 20795d0, which
did not cure it (below) and was taken out again (b8bc1f9).

The first pass's databases were then lost. The make for each partition's
final report found the repair stage's stamp older than the route (it was
left from the build folder's earlier run, since the failed stage had not
written it) and ran the stage again from its start, which removes the
earlier pass's databases. Both first passes ran again, with the same
figures (the hub's routing attempts again two stopped on pins without
access and a third of 33.4 minutes; the bank's one of 38.4 minutes); the
bank's second pass below ran with 20795d0's ``eco_repair.tcl``, changed
while the first passes routed, and the hub's was stopped by hand at its
start.

The bank: first pass taken, final report, views and signoff-7
=============================================================

The bank's second pass stopped with ``RSZ-0074`` again with 20795d0's
global route (the net ``_04857_``, a driver and two register inputs within
0.6 um of each other, unchanged since the routed database), so the global
route of a later pass does not cure it; the database's parasitics annotate
every driver but the clock tree's 365 dummy loads and one clock buffer.
The first pass's database was taken by hand as the routed database
(``5_4_eco_pass1.odb`` copied to ``5_route.odb``, the stage's stamp
written again), and the final report, the GDS and the views followed
through make. The final report reads setup -46.0 ps and hold +9.1 ps at
52.0% utilization and 25,282 cells (flow's parasitics, scan_en held low);
the registers' clock at the slow corner min / mean / max 262.2 / 286.0 /
325.2 ps, the SRAMs -11.5 to +35.9 ps from the mean, port registers
within +39.2 ps.

``signoff run signoff/srf_bank.toml --record -j 6`` (signoff-7, 8 minutes)
prints ``SIGNOFF FAIL`` with 19 checks passing. For the first time on the
bank, routing (0 faults, 0 opens), drc (258 rules), lvs (0 shorts, 0
opens), equiv and rtl (342 of 342 outputs, 4,329 registers and 556 macro
inputs proved), gatesim, power and ir pass; those with a pending row
failed only on that row, now removed. Two checks miss:

- slack: setup -3.1 ps at the slow corner on 1 of 9,308 endpoints,
  ``cl_rd_ready[2]`` to cluster 2's output clock gate enable; hold +10.2 ps.
  The grant path to the SRAMs' write data, -37.7 ps on the flow's
  extraction, meets timing in sign-off's.
- clocks: slew 60.41 ps against 60 ps at the typical corner on one register
  clock pin (``g_cluster[2]`` slice register ``piece_data[30]``, 42 um in x
  plus y from its leaf buffer, which the leaf step kept on its leaf:
  no leaf of its tree lies within 25 um and a lone register gets no twin
  since 63803e2). Port registers lie within 38.6 ps of their mean (at most
  53.3 ps), and every other clock check passes.

The hub: first pass taken, final report, views and signoff-8
============================================================

The hub's second pass was stopped by hand at its start (its repair had
stopped with ``RSZ-0074`` in the stage's first run), and its first pass taken as the routed
database as on the bank. The final report reads setup +20.2 ps, hold
+8.8 ps, 48.2% utilization and 29,992 cells; registers' clock at the slow
corner 247.6 / 272.4 / 305.8 ps, port registers within +28.6 ps.

``signoff run signoff/srf_hub.toml --record -j 6`` (signoff-8, 15 minutes)
prints ``SIGNOFF FAIL`` with 25 checks passing: setup +21.0 ps, hold
+10.4 ps, routing and drc at 0 faults, and electrical passes (every scan
output behind its port buffer, no slew or capacitance pin over; it failed
only on its stale pending row, now removed). It misses one check:

- clocks: slew 71.92 ps against 60 ps at the typical corner on 15 of 7,357
  register clock pins, on a leaf of the ``g_chan[1]`` inbound FIFO's entry 7
  with 35 register pins spanning 42 um in y from one BUFx12 (read in the
  final database). The leaf step brought every register within 25 um of a
  leaf buffer of its tree, but a leaf may take moved registers up to 40
  pins, and this one grew from the builder's clusters of up to 30; the
  step holds distance, not a leaf's load and span. The earlier miss (72.75
  ps on 21 pins, signoff-6) was a leaf of 31 pins spanning 88.6 um.

Noticed
=======

- Both repairs' routing steps ended at 0 faults, while their checks of the
  written DEF name 292 (hub) and 376 (bank) faults on unchanged nets alone;
  sign-off's routing check finds 0 on both.
- The flow's extraction reads the bank's worst setup as -37.7 ps on the
  grant path, which sign-off passes (its worst is -3.1 ps at another
  endpoint), and the hub's slew pins of the scan-enable buffers up to 360.7 ps where
  sign-off reads 301.9 ps at most.
- The clock tree trials in scratch folders are not kept in the repository;
  their figures are above.

A trial of tighter leaf rules, not taken
========================================

A scratch clock tree run on the hub's placed database (63803e2's scripts
with ``cts_leaf_outliers.tcl`` changed before commit) capped a receiving
leaf at 30 registers and gave a twin also to one or two registers with no
leaf of their tree within 35 um, three twins to a feed. The cap left the
far registers of full leaves where they were: 59 pins moved within 25 um,
192 to 33 twins, 15 nearer beyond, 36 kept; the farthest register pin came
58.5 um from its leaf buffer (42.9 um at 63803e2), the widest leaves held
29 registers over a half-perimeter of up to 89.6 um (35 over 56.9 um at
63803e2, which missed at 71.92 ps), and port registers came +45.0 ps from
the mean (+34.6 ps). The change was not committed; a rule that weighs a
leaf's load and span together is the next step.

Leaf splits (2 scratch runs on the hub, 1 on the bank)
======================================================

After the leaf step, a leaf over 30 registers, or over 45 um in half the
perimeter of its registers' box, was split in two along its longer side
(a twin of its leaf buffer on the same feed, each buffer at its half's
centre). Hub: 92 splits, every leaf at most 30 registers and 45.0 um;
global route setup +10.6 ps, hold +10.0 ps, port registers +35.2 ps.
Bank: 73 splits, and at global route the registers' mean came 38.8 ps
later (346.5 ps against 307.7 ps at 63803e2), with port registers -55.5 ps
off the mean, against the 53.3 ps allowed. With the split on the register
count alone (committed after this record's runs): hub 37 splits, leaves at
most 30 registers but up to 58.2 um; global route setup +15.2 ps, hold
+10.1 ps, port registers +29.5 ps. The bank was not run with that rule;
neither partition has been routed or judged with it.
