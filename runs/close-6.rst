================================================================================================
close-6: both partitions from synthesis again, and the repair's routing step on the whole design
================================================================================================

Both partitions ran from synthesis at commit 64ffd5f on a build folder that
started empty (close-5's databases were lost with their machine): four
threads up to global routing, then six threads for the hub and ten for the
bank, side by side. The repair after routing ran with its routing step in
the forms of four commits (1fae894, 6e1bc48, 2e2fa97 and 8495722, in that
order; the stages before it are the same at all four); which form made
which figure is given with it.
The figures are from the stage logs (``SUMMARY`` lines, the router's
``DRT-0199`` and ``DRT-0267`` lines) and from the repair check's fault
report, read with a short script outside the repository.

Detailed routes
===============

.. list-table::
   :header-rows: 1

   * - Level
     - Threads
     - Synthesis to global route
     - Faults after the router
     - Detailed route, wall time
     - Peak memory
   * - ``srf_hub``
     - 6
     - 11 minutes
     - 0 after pass 6 (1 after passes 4 and 5)
     - 48 min 39 s
     - 13.8 GB
   * - ``srf_bank``
     - 10
     - 15 minutes
     - 0 after pass 6 (4 after passes 4 and 5)
     - 47 min 33 s
     - 15.9 GB

The routed timing before repair equals close-5's to the tenth of a
picosecond on both partitions (hub: setup +40.3 ps, hold at the fast corner
+0.4 ps, 412 pins over the 320 ps slew limit; bank: setup -51.2 ps with TNS
-860.8 ps, hold -1.5 ps, 303 slew pins), as do the repairs (hub: 137 cells
added and 4 resized, 264 nets to route; bank: 457 added, 21 resized, 1
removed, 910 nets). Every one of the hub's 412 slew pins read in the repair
log's list is a scan flop's ``SE`` pin: the scan-enable tree's leaf nets come
out of routing up to 475.1 ps, where the repair before routing saw them
within the limit.

Held special wires with short segments along the layer's direction (1fae894)
=============================================================================

The first form held every unchanged wire near a changed net as special
wires, with each segment on M2 to M6 lengthened at both ends, and a segment
shorter than twice its width now lengthened along the layer's preferred
direction. On the hub the router's counts were the same as close-5's to the
fault (2,030, 375, 298, 54, 48, 48 in passes 0 to 5), so no held shape had
been widened across its track there; its stubborn-tiles pass ended at 39
faults after 24.8 minutes and 26.6 GB. 30,692 nets were held and 31,157 of
the hub's cells kept: the changed nets reach every part of the hub, so the
crop left out almost nothing.

The check of the spliced design (drt::check_drc in 9 bands of 20 um, 136 s)
then read:

.. list-table::
   :header-rows: 1

   * - Faults
     - Count
   * - Between a changed net and an unchanged one
     - 412 (375 corner spacing, 21 end-of-line keep-out, 14 shorts, 2 spacing)
   * - On changed nets alone
     - 17
   * - Between unchanged nets only
     - 289 (160 end-of-line keep-out with one net named, 43 spacing with one
       net named, 26 corner spacing, 25 end-of-line spacing, 8 minimum
       width, 9 end-of-line keep-out with two nets)

by layer M2 397, M3 270, M4 35, M5 13, M6 2, M1 1. The router had reported
39. The router checks only plain spacing and shorts against special wires:
the lengthened ends cannot stand in for corner spacing along a held wire's
side. Whether the 289 faults between unchanged nets stand in the routed
database before the repair was not read (no check of 5_route_unrepaired.odb
ran); the router's own count there was 0.

Router trials on the flow's example design
==========================================

On the flow's small example design (ORFS's ``gcd`` on this kit, routed to
its detailed route at two threads in a scratch folder), ten nets were
unwired and the design routed again with ``detailed_route``, each net's
wire compared shape by shape before and after:

.. list-table::
   :header-rows: 1

   * - Trial
     - Unwired nets routed
     - Other nets whose wire changed (of 433)
     - Faults by drt::check_drc after (5 before)
   * - Every net's global route kept, 8 passes
     - 10
     - 5
     - 5
   * - Global routes taken from every net but the ten, 8 passes
     - 10
     - 0
     - 5
   * - One pass in the router's single-step mode, rip-up by faults
     - 0
     - 0
     - 5
   * - One pass in single-step mode, rip-up mode 3
     - 10
     - 0
     - 5
   * - One pass in single-step mode, rip-up of every net
     - not counted
     - not counted
     - 12 (64 by the router)

So the router reroutes only the unwired nets and the nets that a fault
touches, and keeps every other wire as it is. A first comparison in this
run, by each wire's length and count of encoded elements, had counted 421 of
433 changed: the router's write-back encodes a wire afresh without moving a
shape. The trials' scripts are not kept.

The whole design (2e2fa97, 8495722)
===================================

The routing step now reads the whole patched design, unwires the changed
nets and routes with every other wire a normal net. In 2e2fa97 only the
changed nets had global routes in the session. The router stopped with
DRT-1231 (a pin without access point) on unchanged scan nets, each time
adding the net to the changed nets for the next attempt: the hub on
net5350 (scan enable) at 40% of its first pass, then on net5472 after its
second pass (2,861 and 505 faults), then on net5374 after its second pass
(2,878 and 511); the bank on a scan-in pin after its second pass (7,439 and
873). Each such attempt cost 5 to 32 minutes. 8495722 reads every net's
global route, as the flow's own detailed route has them; the bank's second
attempt (started 21:17) and the hub's fourth (21:43) ran in that form.

.. list-table::
   :header-rows: 1

   * - Pass
     - ``srf_hub``, fourth attempt (267 nets)
     - ``srf_bank``, second attempt (911 nets)
   * - 0
     - 2,752 faults, 14 min 4 s
     - 6,724 faults
   * - 1
     - 491, 13 min 27 s
     - 864
   * - 2
     - 424
     - 722
   * - 3 to 6
     - 2, 1, 1, 0
     - 7, 2, 2, 0
   * - Whole step
     - 0 faults, 40.8 minutes, 14.0 GB peak
     - 0 faults, 50.6 minutes

Neither partition stopped on a pin without access point in this form. The
router's peak memory is that of the full detailed route (13.8 and 15.9 GB),
against 26.6 GB for the held special wires, so the two partitions' repair
routing ran side by side.

The check of the routed design
------------------------------

The check step reads the DEF that the routing step wrote and runs
drt::check_drc on it in bands. On the routed designs whose router ended at
0 faults it named:

.. list-table::
   :header-rows: 1

   * - Faults
     - ``srf_hub`` (fourth attempt)
     - ``srf_bank`` (second attempt)
   * - Between a changed net and an unchanged one
     - 4
     - 3
   * - On changed nets alone
     - 10
     - 21
   * - On unchanged nets alone
     - 289
     - 298

Most of the bank's are end-of-line keep-out and spacing with a single net
named (203 and 48 on unchanged nets), on short pieces such as
(21.641, 3.960) to (21.667, 3.978) um on M2. The hub's 289 on unchanged
nets equal, in number, those of the spliced design of 1fae894, so they do
not come from the repair's wires; whether the same check on the routed
database before the repair names them too, and whether sign-off's checker
does, was not read before sign-off. In close-3's form the check's rounds
had freed the named nets for another routing attempt. With ECO_CHECK_ROUNDS
at 3 (6e1bc48), the bank's check freed 3 nets and deleted the routed DEF,
and the bank's third attempt (914 nets) began; the round counters of both
partitions were then set to 3 by hand, so that no further round ran, and
ed117a6 makes 0 the default.

Hub, repaired and routed
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before repair
     - Repaired, estimated
     - Repair routed and extracted (pass 1)
   * - Setup at the slow corner
     - +40.3 ps
     - +40.3 ps
     - +40.2 ps
   * - Hold at the fast corner (both modes)
     - +0.4 ps
     - +10.0 ps
     - +8.2 ps
   * - Pins over the 320 ps slew limit
     - 412 (worst 475.1 ps, all scan ``SE`` pins)
     - 0 (worst 269.6 ps)
     - 3 (worst 336.2 ps, inputs of the placement buffers place5577,
       place5566 and place5584)
   * - Register clock latest and mean, slow corner
     - 321.1 ps, 286.4 ps
     - unchanged
     - 322.1 ps, 287.0 ps (largest change of a register's arrival 3.2 ps)

The three slew pins call for the stage's second pass, which started at
22:28. It was stopped by hand at its start, so that the hub's final report
and a sign-off run could end within this run, and the first pass's database
(5_4_eco_pass1.odb) was copied to 5_route.odb by hand, the stage's stamp
written again (the routing step's script had changed while the stage ran)
and the final report made with ``make build/srf_hub/final.done``. A plain
``make`` runs the second pass.

Hub sign-off (signoff-6)
========================

``signoff run signoff/srf_hub.toml --record -j 6`` on that database, both
modes, 14 minutes: ``SIGNOFF FAIL``, 23 checks passing.

- routing and drc: 0 faults; each check failed only on its pending row
  (srf_hub:routing, srf_hub:drc), which nothing fails under any more and
  which are now removed. The deck ran on 36 of the die's 119 windows.
- slack: passes, setup +36.1 ps, hold +10.7 ps.
- electrical: ``port_buffers`` fails on scan_out[1], scan_out[3] and
  scan_out[5], which meet logic with no buffer. Read in the databases of
  each stage: scan_out[1] is driven by its port buffer output3163 in
  3_place.odb and sits on the net of a FIFO flop's ``QN`` with a NAND2 input
  from 4_cts.odb on. The clock tree stage's scan reorder counted the port
  as no sink of its net, so ``scan_out_path`` never found the port buffer
  and the chain end was the port itself. Mended in f5f364b, with a check of
  every scan output's driver (FLW-0853) and a fault case in
  ``make scan-reorder-faults``, which shows the earlier count moving the
  placed bank's scan outputs off their port buffers as well.
- clocks: clock slew 72.754 ps against 60 ps at the typical corner on 21 of
  7,357 register clock pins, in both modes. The worst pin's leaf net
  (clknet_leaf_5 of g_chan[1] inbound FIFO entry 0) has 31 pins and one
  BUFx12 driver, and its pins span 88.6 um in y and 12.3 um in x.
- utilization: the final report gives 48.1% (29,921 cells), under the band
  of a point under 50% that the outline was sized for at close-2 (49.7%).

Bank, after its second routing attempt
======================================

The bank's third attempt (914 nets, the 3 freed by the check among them)
ended at 0 faults after the router in 43.2 minutes. Its check and
extraction ran, and the second pass began at 22:55; the pass was stopped
by hand and the first pass's database taken, as for the hub. The
``make build/srf_bank/final.done`` that followed ran the bank again from
its clock tree, since the scan reorder (part of the clock tree stage's
inputs) had changed in f5f364b a few minutes before, and that run removed
the repaired database and the repair's logs before the final report: the
bank's check counts and routed timing after its third attempt were not read
and cannot be read again. The bank was stopped again before its detailed
route; its clock tree stage with the mended scan reorder is recorded below.

Clock tree stage with the mended scan reorder (f5f364b)
=======================================================

Both partitions ran their clock tree stage and global route again at
f5f364b (the hub with ``make build/srf_hub/grt.done``, the bank inside the
make that removed its repaired database) and were stopped at the start of
their detailed routes, so that no run stood when this record was written.
On the real databases the reorder kept the driver of every functional input
and of every scan output (hub: 10 chain buffers removed, bank: 13).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner setup, fast corner hold)
     - ``srf_hub``
     - ``srf_bank``
   * - After the clock tree: setup, hold
     - +11.7 ps, +10.0 ps
     - +10.0 ps, -6.0 ps
   * - After the clock tree: register clock min, mean, max, spread
     - 262.5, 279.7, 302.9, 40.4 ps
     - 291.3, 310.7, 343.2, 51.9 ps
   * - After global route: setup, hold
     - +6.3 ps, +10.1 ps
     - -36.1 ps, +2.3 ps
   * - After global route: register clock min, mean, max, spread
     - 268.7, 290.2, 314.6, 45.9 ps
     - 303.6, 328.8, 403.4, 99.8 ps (u_sram0_east's clock +42.7 ps
       from the mean)

The hub's clock tree figures equal those of its first clock tree stage in
this run; its global route differs (+16.0 ps setup, clock mean 285.7 ps
there). The bank's first global route of this run was not read before its
logs were removed, so its -36.1 ps and 99.8 ps spread have nothing to be
set against here; they are to be read in the next run.

In the hub's clock tree database, 107 leaf nets have sinks spread over more
than 30 um in x or y (up to 43.2 um), although the tree is built with
``-sink_clustering_max_diameter 30``; the leaf that failed sign-off's clock
slew spanned 88.6 um once routed and repaired.

What follows from it
====================

- The repair's routing step in the whole design converges on both
  partitions and leaves no fault that sign-off finds on the hub. It takes
  40 to 51 minutes an attempt, about the full route's time, since the
  router's first passes visit every tile.
- Both partitions run again from their clock tree for the scan reorder's
  port buffers; the hub's clock leaves over 30 um, its utilization and the
  bank's global-route setup of -36.1 ps are to be read in that run.
- A change to an earlier stage's script must not land while a later stage
  of the same level is still to be made from the databases at hand: the
  stamps then run the level again from that stage.
- The repair stage's check of the written DEF names about 300 faults on
  unchanged nets alone on each partition, against none by sign-off's
  checker on the hub; it no longer frees nets by default.
