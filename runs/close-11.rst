========================================================================================================================================================================
close-11: every level from synthesis by ``make``, both partitions signed off again, revision B of both partitions, and the top's scan outputs at timing-driven placement
========================================================================================================================================================================

The build folder started empty on a new machine, so ``make`` built every
level from synthesis at a47d40a, with no hand step: the bank and the hub
side by side (``make build/srf_bank/views.done`` and
``make build/srf_hub/views.done``; four threads up to global routing, ten
(bank) and six (hub) for routing), then the top from its synthesis. The
figures below come from the flow's logs (``SUMMARY`` lines), the router's
logs and sign-off's reports (``report.json``).

The partitions from synthesis
=============================

Synthesis to global routing took 15 minutes (bank) and 9 minutes (hub).
The global routes give close-8's figures to the tenth of a picosecond
(bank setup +10.7 ps, hold +8.8 ps at the fast corner; hub +15.2 and
+10.1 ps), so the clock tree and placement are close-8's.

.. list-table::
   :header-rows: 1

   * - Level
     - Detailed route
     - Repair after routing
     - Final report
     - Synthesis to views
   * - ``srf_bank``
     - 0 faults, 46 min 39 s, 16.4 GB, ten threads
     - one pass: estimate setup +25.6 ps, hold +10.0 ps, 378 cells added,
       46 resized, 842 nets routed again; routing 0 faults at the first
       attempt (46 minutes); routed and extracted setup -45.2 ps, hold
       +8.0 ps, 11 slew pins (the flow's extraction)
     - 25,244 cells, 52.0%, setup -41.8 ps, hold +7.2 ps
     - 1 h 58 min
   * - ``srf_hub``
     - 0 faults, 48 min 9 s, 13.9 GB, six threads
     - one pass: estimate setup +39.0 ps, hold +10.2 ps, 137 cells added,
       2 resized, 264 nets routed again (267 with the three below);
       routing stopped three times on a pin without access point (a scan
       enable, a scan input and a scan enable of three FIFO and lane
       registers, after 5.6, 28.7 and 31.6 minutes) and ended at 0 faults
       at the fourth attempt (39.2 minutes); routed and extracted setup
       +39.3 ps, hold +1.2 ps, no slew pin
     - 30,040 cells, 48.3%, setup +40.3 ps, hold +1.2 ps
     - 2 h 54 min

The bank's figures equal close-10's at c63f2ea at every step. The hub's
repair estimate and routed figures equal close-10's too; its routing
needed one attempt more (close-10: three), and sign-off reads its setup
0.1 ps better (below), so its layout differs from close-10's in a few
wires at least. Not traced further.

Sign-off of revision A
======================

- signoff-18, ``signoff run signoff/srf_bank.toml --record`` at a47d40a,
  7 minutes: ``SIGNOFF PASS srf_bank``, 28 checks. Setup +2.1 ps at the
  slow corner (``cl_rd_ready[2]`` to cluster 2's output clock gate), hold
  +8.5 ps at the fast corner, clock slew 49.3 ps at the typical corner,
  port registers 36.3 ps from the mean (at most 53.3). Its figures in
  runs/signoff.csv equal signoff-17's, so the file did not change.
- signoff-22, ``signoff run signoff/srf_hub.toml --record`` at c8e3195
  (the hub's inputs as at a47d40a), 11 minutes beside the top's
  placement: ``SIGNOFF PASS srf_hub``, 27 checks. Setup +43.0 ps
  (``hub_grant[1]`` to an input FIFO entry's clock gate), hold +7.3 ps,
  clock slew 47.1 ps, port registers 35.2 ps from the mean.

Revision B of the partitions
============================

``make build/srf_bank_revb/revb.done`` copied the bank's revision A into
build/srf_bank_reva and build/srf_bank_revb, as the requirements leave the
bank unchanged.

- signoff-19, ``signoff run signoff/srf_bank_revb.toml --record`` at
  a47d40a: ``SIGNOFF FAIL``, 27 checks pass, slack among them under the
  revision B configuration. frozen stops with "frozen.start is the final
  layout itself", and goals then finds no ``cells_added`` figure for the
  changed-cell goal.
- c8e3195 adds ``make revb-same``, which compares every file of a revision
  B folder with revision A's byte for byte, and its fault case
  (``make revb-same-faults``: passes on equal copies, fails on a changed
  byte and an added view, cannot run without a database; all four seen),
  and lists the two items in signoff/pending as 'tool:' rows.
- signoff-20 (without ``--record``, with c8e3195's files before their
  commit) and signoff-21 (``--record`` at c8e3195): ``SIGNOFF OPEN
  srf_bank_revb``, 28 and 27 checks pass, open only on frozen and goals.

The hub's revision B first ran as its repair under the revision B memory
budgets (``hub-revb-eco``, at c8e3195, from a copy of the hub's revision A
final layout). The repair found 6 pins within its 20% slew margin (2
buffers), no setup violation at its margin of 25 ps, and 2 hold endpoints
under its 10 ps margin (2 buffers; the worst at +1.2 ps), then stopped in
its second slew repair with RSZ-0074 on ``net5161`` (driven by
``place5188``, 17 of 18 pins reached by its global route), one of the 267
nets that revision A's repair had changed. Read with a short script in a
scratch folder: one of its pins is the input of ``wire7543``, a wire
buffer that revision A's repair added, whose access point lies at
y = 155.025 um, in the grid row below the one that the net's guides cover
at that column; the cause read in close-10 for the second pass. A count of
such pins over the whole database, by guide boxes, was not exact enough to
list them all, and was not kept. So the unchanged hub was judged under the revision B
configuration:

- signoff-23, ``signoff run signoff/srf_hub_revb.toml`` at 48fde19 on the
  copy of revision A (``REVB_ECO_srf_hub`` empty on the command line):
  ``SIGNOFF FAIL``, 26 checks pass, slack among them: setup +43.0 ps, the
  worst path again ``hub_grant[1]`` to a clock gate, no memory path near
  it. frozen and goals fail as on the bank, and record, since no run had
  recorded the hub's revision B.
- 6c91163 makes the unchanged hub revision B's default, as the plan's
  memory paths built for 555 ps intend, and adds the hub's two 'tool:'
  rows. ``make revb-same``: 10 files equal on each partition.
- signoff-24, ``signoff run signoff/srf_hub_revb.toml --record`` at
  6c91163, 12 minutes: ``SIGNOFF OPEN srf_hub_revb``, 26 checks pass,
  open only on frozen and goals; setup +43.0 ps, hold +7.3 ps.

``make clock-revb REVB_LEVELS='srf_bank srf_hub'`` (clock-revb-2) wrote
every register's clock arrival of both revisions at the slow and fast
corners from the extracted parasitics: all 11,690 registers at their
revision A arrival, ``CLOCK_COMPARE PASS``. ``make clock-revb-faults``
(clock-revb-faults-2) resized the leaf buffer of 30 of the hub's registers
from ``BUFx12`` to ``BUFx4`` in a copy: up to 17.4 ps late at the slow
corner and 8.9 ps at the fast, and the comparison failed, as it must.

The top
=======

``make build/srf_top/own_views.done``. The top's synthesis had run at
23:51 (30 seconds) once the partitions were placed; its floorplan waited
for both partitions' routed views.

Its placement stopped at c8e3195 (the top's scripts as at a47d40a) with FLW-0855: ``scan_out[0] is not
driven by a port buffer of its own``. Read on a scratch copy of the top's
``3_2_place_iop.odb``: before global placement each scan output is driven
by the synthesized ``BUFx2`` from a tie cell, as c39ed11's check had read
it; but with timing-driven global placement the flow first removes the
synthesized buffers (132 on the top), then buffers the ports, and
``buffer_ports`` leaves a port driven by a tie cell without a buffer. All
nine scan outputs reached the stitch hook driven by a ``TIELOx1``. The
check of c39ed11 ran on the database before that step, so it did not see
this. 48fde19 removes the tie cell and makes a ``BUFx2`` beside the port,
as ``buffer_ports`` makes the other port buffers, fed by the chain's last
net; a port buffer that the flow left is used as before, and the guard
still stops on any other driver. On the scratch copy, after
``remove_buffers`` and ``buffer_ports``, every scan output got its buffer
and nine tie cells went. The top's placement then ran through.

Its clock tree stage then ran (setup +0.7 ps, hold +9.8 ps at the fast
corner; the top's registers' clock spread 32.8 ps slow, the partitions
from -0.6 ps (bank 3) to +7.2 ps (the hub) about the top's mean), and its global routing stopped after 27
minutes with GRT-0116: 6 overflow after 30 extra iterations, the clock
non-default rule dropped on one net, and 30 more. Every congestion report
(iterations 5 to 30, and the last) lies in one grid column, x = 82.08 to
82.65 um, between y = 192 and 214 um: horizontal congestion of one track
(capacity 12 to 22, usage one more), on the hub's and banks' lane buses,
the lane pipe's nets and two clock nets. That is the corridor east of the
hub, between the hub's east edge (69.6 um), the foot's east edge (89.6 um)
and bank 0's north edge (191 um), where close-8's top route had cleared its
last congestion (x = 82 um, y = 190 to 210 um). Read on the failed
database: the column holds the M5 strap pair of the top's grid at x = 82.2
to 82.5 um, whose via stacks (M2 to M3, M3 to M4 and M4 to M5, with an M3
landing piece) sit on the M1 and M2 rails at every row and take horizontal
tracks on M2 to M4 there. The scan output buffers of 48fde19 lie at the
arm's north edge (x = 205 to 214 um), far from it; the placement differs
from close-9's as a whole, so the junction, which had cleared last there,
now did not.

3a84c3b removes those stacks in the rows from y = 191 to 216 um after the
grid is built (352 shapes; the straps, their vias to M6 and the rails stay,
fed by the strap pairs 5.4 um to either side). Its guards were seen
stopping on the database before the grid (FLW-0861, no supply net) and on
a grid whose stacks it had already removed (FLW-0862). The top then ran
again from its floorplan:

.. list-table::
   :header-rows: 1

   * - Top stage (3a84c3b)
     - Setup / hold (fast)
     - Spread over all levels, slow (fast)
     - Partitions from the top's mean, slow
   * - Clock tree (the same figures as before the grid change)
     - +0.7 / +9.8 ps
     - top's own registers 32.8 (34.0) ps
     - bank 0 +0.9, bank 1 +5.3, bank 2 +1.3, bank 3 -0.6, hub +7.2
   * - Global route: no overflow after 7 extra iterations, 4 minutes
     - -7.8 (TNS -7.8) / +9.8 ps
     - 104.4 (60.5) ps
     - bank 0 +1.3, bank 1 +15.7, bank 2 -4.1, bank 3 -16.8, hub +18.0

The global route ran through with no overflow in 4 minutes, against 27
minutes and 6 overflow before the grid change, on the same placement and
clock tree. The detailed route (six threads) converged to 0 faults in 45 min 14 s
at 14.7 GB (6,057, 933, 846, 40, 5, 3, 3 and 0 faults after its eight
passes), beside CI. The repair after routing then started; its first pass, at 3a84c3b:

- Routed and extracted, before repair: setup -16.7 ps (TNS -23.0 ps), hold
  -18.0 ps at the fast corner (TNS -535.3 ps), 260 slew pins.
- The feed step added 2 pad stages and removed 3, and one register clock
  pin got a twin leaf buffer.
- Repair estimate: setup +8.8 ps, hold +10.2 ps at the fast corner, no
  slew pin (close-9's left three at ``scan_out[1]`` to ``scan_out[3]``);
  270 cells added, 6 resized, 3 removed, 557 nets to route again.

Its routing step was stopped by hand after 5.6 minutes, before its end,
to commit these records; nothing of it was kept. The build folder
holds the top through its detailed route (``route.done``), so ``make``
starts the top again from this repair.

Machine time
============

Bank and hub from synthesis side by side: 1 h 58 min and 2 h 54 min; the
routers took 16.4 and 13.9 GB. Sign-off: bank 6 to 7 minutes a run, hub
11 to 12 minutes. The top from its floorplan to the end of its global
route: 15 minutes at 3a84c3b (its failed global route alone had taken 27).
CI (ci-32) took 13 minutes beside the top's global route.

Hand steps
==========

- The top's repair routing was stopped by hand (above).
- ``make -n signoff-revb`` at 4d27a69, meant as a dry run, ran the
  target's recipe, since that line calls ``$(MAKE)``: ``signoff run`` on
  the bank's and the hub's revision B configurations without
  ``--record`` (both ``SIGNOFF OPEN``, as signoff-21 and signoff-24) and
  on the top's (``SIGNOFF FAIL``, its revision B layout does not exist),
  20 minutes in all. Nothing in the build folder's levels changed.
