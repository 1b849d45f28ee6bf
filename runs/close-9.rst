=================================================================================================================================================================
close-9: the bank's grant path read at its cause; the top routed on the close-8 partitions, with its partitions' clock feeds balanced in the repair after routing
=================================================================================================================================================================

The top ran in the build folder from its floorplan to its final report on
close-8's routed partition views (the partitions themselves were not run
again; see Hand steps). The bank's repair after routing ran three times in a
scratch clone of the repository at the commits named, from close-8's
routed bank (``5_route_unrepaired.odb``). Trials ran in scratch folders
outside the repository; their figures come from the stage logs
(``SUMMARY`` lines, the hooks' own lines) and from short timing and
database scripts that report paths, nets' routed and guided lengths by
layer, and clock arrivals.

The bank's grant path
=====================

signoff-12 judged the bank at -28.0 ps from ``grant_slot[0]`` to
``u_sram1_east`` ``wd_in[11]``. Read on that database at the slow corner,
the path ends in ``hold8554`` (HB4xp67, 177 ps once routed, 165 ps in the
repair's estimate), which the repair's hold step had put there: it is not
in the routed database before the repair. Hold at ``wd_in[11]`` at the fast
corner reads +84.1 ps with it, and its own delay there is 72.3 ps, so the
endpoint's hold shortfall had been under the repair's 10 ps hold margin by
a few picoseconds. The hold repair takes HB4xp67 alone (all 925 hold
buffers of the bank are HB4xp67) and kept only the flow's setup margin of
10 ps, against the 25 ps that the setup repair had just reached.

f9badb8 holds the setup margin through both hold repairs. The repair step
alone on close-8's routed bank: setup +25.4 ps and hold +10.0 ps (fast) on
its estimate, 163 hold buffers. The whole repair at f9badb8, in the clone:

.. list-table::
   :header-rows: 1

   * - Bank repair, first pass
     - Estimate: setup / hold (fast)
     - Routed and extracted (flow): setup / hold (fast)
     - Slew pins
     - Cells
   * - f9badb8 (setup margin 25 ps, hold repair held to it)
     - +25.4 / +10.0 ps
     - -31.0 / +7.9 ps
     - 11
     - 420 added, 33 resized
   * - 2610777 (setup margin 50 ps)
     - +50.1 / +10.0 ps
     - -33.9 / +7.6 ps
     - 10
     - 423 added, 79 resized

The worst endpoint is now ``grant_slot[0]`` to ``u_sram1_east``
``wd_in[59]`` in both. Its routed path (f9badb8) has ``_29771_``
(OA211x2) at 229.7 ps with its input wire (238.6 ps at 2610777), where the
repair's estimate (32c3ce3's scripts, which repair as f9badb8's, traced
after the repair) reads 153.6 ps: the slew repair's ``load_slew8493``
(BUFx16f) drives 38 loads, 38.4 fF estimated and 39.2 fF extracted, and
its routed net runs 123 um on M2 and M3 (guides on M2, M3 and M4 as the
route), with 94 ps of wire delay and 283 ps of slew at ``_29771_/B`` (a
trace of f9badb8's routed database with the flow's written constraints,
which reads the path at -38.6 ps). The capacitance agrees; the
delay to the far pin does not. A wider margin (2610777) changed 79 cells
instead of 33 and did not touch this path, so 32c3ce3 sets it back to
25 ps. In both runs the second pass stopped in its slew repair with
RSZ-0074 on ``u_sram0_east.wdata[1]``, as in close-8. The repair at
32c3ce3 (the margin back at 25 ps), run by ``make`` in the clone, gave
f9badb8's first pass again (routed -31.0 ps, hold +7.9 ps, 11 slew pins)
and stopped in its second pass with the same RSZ-0074; its first pass was
not taken. No bank of this run was judged by sign-off, and none was taken
into the build folder.

The bank's routed nets with more than 32 loads number 210 (more than 16:
537), so a fanout cap in the repair would change hundreds of nets; not
tried.

The top
=======

Floorplan and placement as close-8's scratch run. Four threads up to
global routing, six for detailed routing and the repair's routing.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Setup / hold (fast)
     - Spread over all levels, slow (fast)
     - Partitions from the top's mean, slow
   * - Clock tree
     - +10.0 / +9.8 ps
     - 79.7 (69.2) ps
     - bank 0 +0.0, bank 1 +6.4, bank 2 -0.9, bank 3 +0.6, hub +4.7
   * - Global route (no overflow after 30 iterations)
     - -16.5 (TNS -32.5) / +10.1 ps
     - 108.4 (63.7) ps
     - bank 0 -5.9, bank 1 +10.6, bank 2 -12.5, bank 3 -25.5, hub +9.4
   * - Routed and extracted, before repair
     - -33.4 (TNS -124.2) / -16.6 (TNS -356.6) ps
     - 135.0 (89.1) ps
     - bank 0 -4.2, bank 1 +19.3, bank 2 -12.7, bank 3 -38.5, hub +30.0

The detailed route converged to 0 faults in 40 min 13 s at 14.6 GB
(523,091 um of wire). The partitions' clock pins came earlier at each
stage, the more so the longer their feed line: bank 3's pin (4 buffers
over 356.8 um) at 264.5 ps after the clock tree, 230.3 ps at global route
and 182.2 ps routed; the hub's (2 buffers over 135.0 um) 300.4, 296.9 and
282.4 ps. The feed lines are routed on the layers of their guides (bank
3's last line 87 um of M5 against 89 um of guides, the first 88 um of M6),
and carry no non-default rule, so the difference lies in the estimates:
the clock tree stage times clock wires at the fitted 37 ohm/um of leaf
wires, and global routing with the layer figures.

A global route step that moved pad stages on the global routes' parasitics
was tried in a scratch clone (bank 3 +2 stages, bank 2 +1, bank 1 -1:
every partition within 10.6 ps of the mean at global route), and not
committed, since the routed result moves again by 14 to 48 ps.

Repair after routing, with the feeds balanced
---------------------------------------------

Without a step for the feeds, the first repair (2610777's scripts) ended
at -35.0 ps on its estimate, on ``cl3_wr_valid[1]`` into bank 3, whose
clock came 38.5 ps early; that run was stopped. 0ea9c46 adds a step to the
top's repair, before any timing repair: it measures the pad stages' delay
on the routed parasitics (20.2 ps slow, 13.3 ps fast, mean of 22 stages)
and gives each partition the count of pad stages beside its pin buffer
that brings it nearest the top's mean over both corners: bank 3 +2, bank 2
+1, bank 1 -1, hub -1 (expected worst 9.7 ps, the hub). The repair at
32c3ce3:

- Repair estimate: setup -7.8 ps (``cl3_wr_valid[1]`` to bank 3, a port
  straight into the partition, which repair cannot shorten), hold +10.0 ps,
  3 slew pins (``scan_out[1]`` to ``scan_out[3]``, 391.8 ps at most), 284
  cells added, 20 resized, 2 removed.
- Routing: the first attempt stopped on a pin without access point
  (``u_lane_pipe.g_lane[4].out_data_q[10]`` D), the second ended at 0
  faults in 37.2 minutes (605 nets).
- Routed and extracted (flow): setup -1.7 ps (``cl0_wr_valid[1]`` to bank
  0), hold +7.7 ps (fast), the same 3 slew pins.
- The second pass stopped in its slew repair with RSZ-0074 (net
  ``_3496_``), and the first pass was taken by hand (Hand steps).

The three ``scan_out`` ports are driven by BUFx16f wire buffers 187 um
away, at about (114, 225) um against the ports at (206 to 208, 320) um;
the repair's slew step left them unrepaired on its own estimate too. Not
traced further.

Hand steps
==========

- The hub's repair stage inputs changed after its close-8 repair (bd883db,
  6546d3b, f9badb8, 2610777, 0ea9c46 and 32c3ce3 change
  ``eco_repair.tcl``), and so did the bank's (f9badb8 to 32c3ce3). Both partitions' repair, final and view
  stamps were written again by hand, so that the top ran on close-8's
  partitions (hub repaired with f74166b's scripts, bank at 6546d3b); after
  32c3ce3 they were written again for the same reason. The hub in the
  build folder was then replaced by the one built at 32c3ce3 (below); the
  bank keeps the written stamps, so a ``make`` in this build folder does
  not run its repair again, while a build from an empty folder does. One
  start of the bank's repair was stopped by hand within a minute; it had removed the
  bank's ``5_4_eco_*`` files of close-8, not its routed or final database.
- The top's clock tree stamp was written again by hand at 0ea9c46, whose
  move of the feed procedures into ``partition_feeds.tcl`` changes the
  stage's inputs: the stage at 0ea9c46's files, run in a scratch clone,
  wrote ``4_cts.odb`` with the same SHA-1 as the build folder's
  (02f7fcbb7b31). The global route and route stamps were touched after it.
- The top's repair's first pass was taken by hand: ``5_4_eco_pass1.odb``
  copied to ``5_route.odb`` and the stage's stamp touched.

The hub at the final scripts
============================

The hub's repair ran again at 32c3ce3 in a scratch clone, from close-8's
routed hub, by ``make`` with no hand step: the first pass gave 9 clock
leaf twins, its routing stopped twice on pins without access point and
ended at 0 faults in 36.8 minutes at the third attempt, and its routed
result had no violation, so no second pass ran. Final report: setup
+25.2 ps, hold +1.2 ps (the flow's extraction), 48.3%, 30,049 cells. The
folder was taken into the build folder, and ``signoff run
signoff/srf_hub.toml --record`` printed ``SIGNOFF PASS srf_hub``
(signoff-14, 27 checks): setup +27.8 ps, hold +7.3 ps, clock slew
47.1 ps, port registers 35.2 ps from the mean. A trial run of the same
check in the clone, without the locked limits there, passed too.

Sign-off of the top
===================

``signoff run signoff/srf.toml --record`` on close-9's top (signoff-13,
26 minutes, the drc deck 25.6 of them): ``SIGNOFF FAIL``, 21 checks pass.
Routing (0 faults), drc (333 of 1,665 windows), lvs, equiv and macros pass
for the first time at the top; each failed only because its pending row
from signoff-2 found nothing under it, and those rows are removed. Setup
passes at +16.3 ps (``cl0_wr_valid[1]`` into bank 0). Open:

- slack: hold -5.7 ps at the fast corner on 4 endpoints (``cmd_valid`` to
  ``u_descriptors.cmd_valid_q``, ``cmd_data[17]``), -3.4 ps slow; the
  repair's routed result read +7.7 ps and the flow's final report -14.2 ps.
  Not traced.
- electrical: slew 388.6 ps at ``scan_out[1]``, 386.4 ps at
  ``scan_out[2]``, over 320 ps at ``scan_out[3]`` (above).
- levels: the bank has no passing run; the hub's passing run in
  build/signoff (signoff-14) is of the hub at 32c3ce3, taken into the build
  folder after the top merged close-8's hub.

The top's own port registers lie within 27.5 ps of its mean (slow); the
spread over all levels after the repair's feed balancing was not measured
by the project's own script in this run.
