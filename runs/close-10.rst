======================================================================================================================================
close-10: the repair's second pass at its cause, the port budgets read on the extracted parasitics, and both partitions repaired again
======================================================================================================================================

Two causes behind close-9's open items were read on the databases of
close-9 (the bank's repair at 32c3ce3 in its scratch clone, the top of
signoff-13 in the build folder) with short database and timing scripts,
and mended in a458df3 and 6500eb8. Both partitions' repairs after routing
then ran again in the build folder by ``make``, from the routed databases
that close-8 (bank) and close-9 (hub) left there (``5_route_unrepaired.odb``;
the bank's is the one that the scratch clone used, by SHA-1).

The second pass's RSZ-0074
==========================

The second pass starts from the routing session's result, which the
extraction reads from DEF and then gives the global routes of the repair's
guide file (``read_guides``). Three things were lost on that way, each read
on the bank:

- The guides' vias. The global router stores each grid cell of a route
  with the layer that its via reaches; a guide read from a file gets its
  own layer there. Rebuilt from such guides, the routes have no vias
  between layers, and the first net that the slew repair took
  (``u_sram0_east.wdata[1]``, three pins, a driver and a load in one grid
  cell) was joined to one load of two. The segments rebuilt from the
  database before repair and from the second pass's database listed the
  same boxes, in reverse order.
- The pins' access points. The global router places a pin of a routed net
  at an access point that its route covers. A design read from DEF has no
  access points, and 15,351 of the 86,658 pins that the bank's databases
  before and after the first pass both hold sat in another grid cell than
  before (compared with the router's own pin location report); the next
  net that failed, ``net5151``, had ``hold7919/A`` one grid cell above its
  route. With the access points found again (``pin_access`` with the
  flow's arguments, 12 s), 13 pins differed, all on nets that the first
  pass had changed.
- The routing layer range (the database's maximum read -1 after DEF).

a458df3 writes every guide with its via layer and flags
(``eco_write_global_routes``) beside the guide file, and the extraction
restores them, the layer range and the access points before it writes the
database. With that, the slew repair stopped once more, on ``net5775``,
whose pin on ``wire8293`` (a buffer that the first pass added) lies one
grid cell below its route: the first pass routed that net while the new
cell had no access points. Finding access points inside the repair, with
the incremental global route open, made the router take every net's wire
(the check after it named ``_00000_``); with the incremental route closed
first, the route stayed in the old cell. So a later pass now times its
changed nets on placement estimates, with the incremental global route
opened before the repair so that the router routes the nets that it adds.
On the bank at 32c3ce3's first pass (scratch clone, the first pass's
routed database and its extraction):

- second pass, repair step: setup -31.0 -> +26.6 ps (estimate), hold
  +7.9 -> +10.3 ps (fast), slew pins 11 -> 0; 18 cells added, 24 resized,
  111 nets to route. Its routing was not run there.

The first pass wrote the same patched DEF, byte for byte, with these
scripts as before them.

The command port's hold at the top
==================================

signoff-13 read the top's hold at -5.7 ps from ``cmd_valid`` to
``u_descriptors.cmd_valid_q``, where the repair's routed result read
+7.7 ps. The port budgets count from a register at the registers' mean
clock arrival (``at_mean_arrival``), which the constraints pick when they
are read. The repair read them before the extracted parasitics. On
sign-off's own parasitics, both corners loaded:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Register picked
     - Hold at ``cmd_valid_q``, fast
   * - before the parasitics (the repair until 6500eb8)
     - ``u_lane_pipe.hub_lane_out_valid[5]``
     - +4.9 ps
   * - after the parasitics (as sign-off)
     - ``u_descriptors.next_row[30]``
     - -6.3 ps (sign-off, fast alone: ``next_row[21]``, -5.7 ps)

The register picked first lies 11 ps later at the fast corner. 6500eb8
reads the constraints again after the parasitics, and the parasitics once
more after them (the loads that the constraints set are timed wrongly until
then). On the bank's routed database before repair, setup then reads
-57.1 ps where it read -45.9 ps.

The top's scan outputs
======================

signoff-13's three slow ``scan_out`` ports (up to 388.6 ps against
320 ps) have no buffer beside them: the top's stitch hook moved each scan
output port from its tie-off onto the chain's last net, and with it
removed the buffer that drove the port from the tie-off (the hook runs
after the flow has buffered the ports). The placement's repair then put a
BUFx16f wire buffer beside the chain's last flop, 187 um from the port
(close-9's ``3_place.odb``; the ports sit at 204 to 213 um on the spine's
north edge, the chains of the top's own flops end in stripes from the west).
c39ed11 keeps that buffer and connects its input to the chain's last net in
place of its tie cell, which it removes. Run on close-9's top database
before global placement, after the flow's port buffering, the hook gave
every scan output its buffer (the synthesized ``BUFx2`` that drove the port
from the tie-off) fed by its chain's last flop; on the database that the
earlier hook had stitched, the guard stopped with FLW-0855 (a scan output
driven by a scan flop). The top has not been placed with it.

Both partitions repaired again
==============================

``make build/srf_bank/views.done build/srf_hub/views.done`` at 6500eb8 in
the build folder, from the routed databases named above; repair steps on
four threads, routing on ten (bank) and six (hub), side by side.

Hub: the first pass's repair estimate reached setup +39.0 ps, hold
+10.2 ps (fast), no slew pin (137 cells added); its routing stopped twice on
scan-enable pins without access point and ended at 0 faults in 39.8 minutes
at the third attempt; the routed and extracted result has no violation
(setup +39.3 ps, hold +1.2 ps at the fast corner by the flow's extraction),
so no second pass ran. Final report: 30,040 cells, 48.3%, setup +40.3 ps,
hold +1.2 ps. ``signoff run signoff/srf_hub.toml --record`` at c39ed11
(the hub's inputs as at 6500eb8) printed ``SIGNOFF PASS srf_hub``
(signoff-15, 27 checks, 19 minutes beside two repair routes): setup
+42.9 ps, hold +7.3 ps.

Bank: the first pass, from the unrepaired route at setup -57.1 ps and 296
slew pins, reached +25.6 ps, hold +10.0 ps and no slew pin on its estimate
(378 cells added); its routing ended at 0 faults in 48.3 minutes, and the
routed and extracted result read setup -45.2 ps (TNS -1011.7 ps) and 11
slew pins, again at ``grant_slot[0]`` to ``u_sram1_east`` ``wd_in[59]``
behind the slew repair's 38-load ``load_slew8493`` (``_29771_`` at
233.5 ps). The second pass ran for the first time in the build folder: on
the routed parasitics it reached setup +25.8 ps, hold +10.0 ps and no slew
pin on its estimate (21 cells added, 38 resized, 159 nets); its first
routing attempt stopped on a pin without access point
(``g_piece[6].piece_data[13]`` SI) and the second ended at 0 faults in
50.7 minutes. The routed and extracted result read setup -42.5 ps (TNS
-857.6 ps), hold +8.3 ps and 16 slew pins, now at ``grant_slot[0]`` to
``u_sram0_east`` ``wd_in[32]``, through the same ``load_slew8493`` with its
38 loads (``_30328_`` at 238.2 ps, slew up to 333.6 ps at the net's far
pins). Final report: 25,265 cells, 52.0%, setup -38.0 ps, hold +5.6 ps.

The second pass is no repair on the routed parasitics. Set as the source
of parasitics, the placement estimates replace the extraction of every
net, the unchanged ones too, so its estimate read +25.8 ps and no slew pin
while the 38-load net, which it did not touch, stayed at 330 ps of slew
once routed; its 21 added and 38 resized cells moved the worst endpoint by
2.7 ps and added 5 slew pins. 632ebb3 says so in the script; its code is
a458df3's. A trial on a copy of the first pass's database kept the
extracted parasitics and held each net whose global route missed a pin
(RSZ-0074) as it was: the slew repair held 24 nets and ran to its end, but
the setup repair stopped again and again on ``net6256``, held or not, and
with ``-skip_buffering`` too (100 holds, then the trial's own stop). Not
committed.

The top's repair at 6500eb8's scripts
=====================================

The top's repair ran in a scratch clone at 6500eb8 from close-9's routed
top (``5_route_unrepaired.odb``, close-8's partition views), so that its
constraints are read on the extracted parasitics. Before repair: setup
-19.0 ps, hold -16.6 ps (fast), 355 slew pins. The feed step moved the same
pad stages as in close-9 (3 added, 2 removed). The first pass's estimate
reached setup +6.5 ps, hold +10.0 ps and 3 slew pins (the ``scan_out``
ports, which the repair leaves); its routing stopped once on a pin without
access point and ended at 0 faults in 53.6 minutes at the second attempt.
Routed and extracted: setup +11.3 ps (close-9: -1.7 ps), hold +1.0 ps at
the fast corner (close-9: +7.7 ps on constraints read before the
parasitics, which sign-off then read at -5.7 ps), the same 3 slew pins. Its
second pass was stopped by hand during its repair step, since it repairs
on placement estimates. The top was not judged by sign-off, and no result
was taken into the build folder.


Sign-off of that bank
=====================

``signoff run signoff/srf_bank.toml --record`` at 632ebb3 on the bank of
the two passes above (signoff-16, 6 minutes): ``SIGNOFF FAIL``, 25 checks
pass. Slack passes for the first time on this bank's grant path: setup
+8.7 ps (``grant_slot[0]`` to ``u_sram0_east`` ``wd_in[116]``), where the
flow's extraction reads -42.5 ps, and hold +8.6 ps; slack fails only
because its pending row found nothing under it. Clock slew 42.9 ps, port
registers 32.5 ps from the mean. Open:

- grid: 116,506 supply pins on no supply net, the fill and the cells that
  the second pass added. The second pass's database comes from DEF, which
  carries no supply connection rules, so the pass's ``global_connect``
  connected nothing.
- ir: stopped, since the current of those cells cannot be counted.

c63f2ea restores the two rules (VDD and VSS, as every level's power grid
stage sets them) in the extraction, with a ``global_connect``: on a copy of
the second pass's spliced DEF the extracted database then has no open
supply pin, against 116,506 in the build folder's ``5_route.odb``. It also
sets the stage to one pass (above). The bank then ran again by ``make`` at
c63f2ea (below).

The bank at c63f2ea
===================

``make build/srf_bank/views.done`` at c63f2ea in the build folder, from
close-8's routed bank, one pass, no hand step: the repair step gave the
same figures as 6500eb8's first pass (estimate setup +25.6 ps, hold
+10.0 ps, 378 cells added, 46 resized), its routing ended at 0 faults in
47.7 minutes at the first attempt, and the routed and extracted result read
setup -45.2 ps and 11 slew pins (flow extraction), as before. Final
report: 25,244 cells, 52.0%, setup -41.8 ps, hold +7.2 ps.

``signoff run signoff/srf_bank.toml --record`` at 46684c7 printed
``SIGNOFF PASS srf_bank`` (signoff-17, 28 checks, 7 minutes): setup
+2.1 ps at the slow corner (``cl_rd_ready[2]`` to cluster 2's output clock
gate; the grant path is no longer the worst), hold +8.5 ps at the fast
corner, clock slew 49.3 ps, port registers 36.3 ps from the mean, grid and
ir pass. The flow's extraction and sign-off's part by 44 ps on this bank's
worst path; the setup margin in sign-off is 2.1 ps.
