=========================================================================
close-10: the repair's second pass at its cause, the port budgets read on
the extracted parasitics, and both partitions repaired again
=========================================================================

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
(``g_piece[6].piece_data[13]`` SI) and the second ran on.
