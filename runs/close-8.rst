=========================================================================================================================================================================================
close-8: both partitions from their clock tree with the leaf split; clock leaf twins and a wider setup margin in the repair after routing; the top on close-7's views in a scratch folder
=========================================================================================================================================================================================

Both partitions ran again from their clock tree at 1833506 (the leaf split
of fea3169, refactored in 3697923 and 10b008e, is the only change to the
stage since close-7), four threads up to global routing, six for the hub's
detailed route and ten for the bank's, side by side. Their repair after
routing then ran with the commits named below. Trials ran in scratch
folders outside the repository, from the same databases and with the
scripts named; their figures come from the stage logs (``SUMMARY`` lines,
the hooks' own lines) and from short timing and database scripts that list
clock paths, clock pin slews and nets' global routes.

Clock tree and global route
===========================

The hub's leaf step split 37 leaves of more than 30 registers; its clock
tree and global route give the figures of close-7's scratch run of the
split to the tenth of a picosecond. The bank's split none (no leaf over 30
registers), so its clock tree and global route are close-7's.

.. list-table::
   :header-rows: 1

   * - Level, global route
     - Setup / hold (fast)
     - Registers' clock min / mean / max, slow
     - Port registers, farthest from the mean
     - Farthest register pin from its leaf buffer
   * - ``srf_hub``
     - +15.2 / +10.1 ps
     - 264.8 / 285.4 / 314.9 ps
     - +29.5 ps
     - 42.9 um
   * - ``srf_bank``
     - +10.7 / +8.8 ps
     - 284.2 / 307.7 / 346.7 ps
     - +39.0 ps
     - 51.4 um

Clock slew read at global route
-------------------------------

The register clock pins' slews at the slow corner on the global routes'
parasitics, read to see whether the clock slew misses of signoff-7 and
signoff-8 remain: in the bank the worst is 64.5 ps at the register that
missed in signoff-7 (``g_cluster[2]`` entry 0 piece 1 ``piece_data[30]``,
60.41 ps at the typical corner there), the next 52.9 ps; in the hub the
worst is 61.9 ps, on the ``g_chan[1]`` inbound FIFO's entry 2, with 93 pins
over 50 ps. The split alone does not clear the hub.

Far registers at the bank's clock tree (not taken)
--------------------------------------------------

A bank-only step after the leaf step gave every register still more than
35 um from its leaf buffer a twin leaf buffer (16 registers, 12 twins, fed
from the nearest leaf's feed net, at most two twins a feed). After the clock
tree it read well (port registers +28.7 ps, spread 56.7 ps), but at global
route the registers' mean came 44.2 ps later (351.9 ps, spread 97.8 ps, port
registers -49.8 ps, setup +3.5 ps). The clock path shows why: the net from
the clock port's buffer ``wire6935`` to the tree's root buffer
``clkbuf_0_core_clk``, about 100 um long, was detoured by global routing to
the die's west edge and back (66 guide boxes against 33 at 1833506, 36.2 fF
against 22.2 fF, the root buffer's stage 97.8 ps against 57.1 ps). The
twins moved placed cells by 3.4 um at most; global routing's overflow
iterations then routed this one clock net differently. Rerouting the net in
an incremental global route on that database gave the same route. The step
was not committed. The same mechanism may explain the +38.8 ps of close-7's
span split trial, whose clock path was not read.

Clock nets on M4 to M6 (no effect)
----------------------------------

``set_routing_layers -clock M4-M6`` in the global route hook gave the hub
the same global routes to the guide (clock nets' guide boxes counted by
layer: identical), so the leaf nets stay on M2 and M3. Not pursued.

Repair after routing
====================

Clock leaf twins (4dc4758, f74166b)
-----------------------------------

The repair stage now gives each register clock pin whose slew is over
56 ps at the slow corner on the routed database's extraction a twin of its
leaf buffer, placed among that leaf's slow pins within 20 um of each other
and fed from the leaf buffer's own input net
(``flow/scripts/eco_clock_leaves.tcl``). The margin comes from the bank's
pin above: 64.5 ps at the slow corner on the global route, 60.41 ps at the
typical corner in sign-off. The first run stopped in the routing step,
since the twins' nets had no global route (``clknet_eco_twin_6``); the
twins are now made inside an incremental global route (f74166b), and the
routing step then started on all changed nets. The revision B repair turns
the step off (``SRF_ECO_CLOCK_LEAVES=0``), since revision B keeps the clock
tree.

.. list-table::
   :header-rows: 1

   * - Level, routed database
     - Register clock pins over 56 ps, slow
     - Worst
     - Twins
   * - ``srf_hub``
     - 60 (inbound FIFO entries and input leaves of ``g_chan[1]`` and ``g_chan[2]``)
     - 74.9 ps
     - 9
   * - ``srf_bank``
     - 5
     - 65.3 ps (``piece_data[30]`` above)
     - 2

Setup margin of the repair (bd883db)
------------------------------------

The bank's sign-off miss of signoff-7, ``cl_rd_ready[2]`` to the enable of
cluster 2's output clock gate, reads +16.2 ps on the routed database before
the repair (flow's extraction): the path ends in a slew of 330 ps at the
gate's enable, the repair's slew step then adds two weak buffers
(``BUFx2``) on it, its setup step leaves it alone above the flow's margin of
10 ps, and sign-off read -3.1 ps after the repair's routing. The repair's
setup step now works to 25 ps over the limit. On the bank's routed
database its estimate then reads setup +25.4 ps (+11.5 ps with the margin
of 10 ps), with 33 cells resized against 23 and the same 420 added.

Detailed routes at 1833506
==========================

.. list-table::
   :header-rows: 1

   * - Level
     - Threads
     - Faults after the router
     - Detailed route, wall time
     - Peak memory
   * - ``srf_hub``
     - 6
     - 0
     - 54 min 51 s
     - 13.8 GB
   * - ``srf_bank``
     - 10
     - 0
     - 64 min 6 s
     - 16.0 GB

A first bank run at 1833506 was stopped by hand in its detailed route once
its clock tree was found to equal close-7's (no split), for the far
register trial above; the route in the table is the second, from the same
global route.

Repair after routing, first pass
================================

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - ``srf_hub`` (run with f74166b's scripts)
     - ``srf_bank`` (bd883db)
   * - Routed, before repair: setup / hold (fast)
     - +31.6 / +2.7 ps
     - -45.9 / -0.7 ps
   * - Routed, before repair: pins over the 320 ps slew limit
     - 420
     - 296
   * - Clock twins / cells added / resized
     - 9 / 139 / 4
     - 2 / 420 / 33
   * - Estimate after repair: setup / hold (fast)
     - +31.6 / +10.1 ps
     - +25.4 / +10.0 ps
   * - Routing attempts; changed nets; faults
     - 3 (the first two stopped on a scan-enable pin without access point, DRT-1231, each adding that net); 276; 0
     - 1; 0 faults
   * - Last attempt's routing time
     - 46.7 min
     - not kept (the log was written over by the later run)
   * - After routing and extraction: setup / hold (fast)
     - +27.3 / +2.7 ps
     - -34.3 / +5.2 ps (TNS -383.5 ps, the grant path to the SRAMs' write data)
   * - After: slew pins; largest clock arrival change
     - 0; -18.5 ps
     - 9; -20.2 ps

The hub's first pass left no violation on its extraction, so the stage
ended there. The hub's repair ran its first pass with f74166b's scripts;
the setup margin of bd883db reached the stage while it routed (the hub's
setup was +31.6 ps, above either margin, so the repair step did the same),
and the stage's stamp was written again by hand afterwards. The bank's
second pass stopped in its slew repair with RSZ-0074 at net
``u_sram0_east.wdata[1]`` (pin ``_30935_/Y``), as in close-7, and its
first pass was taken by hand (5_4_eco_pass1.odb copied to 5_route.odb, the
stage's stamp written again).

The repair's second pass: three attempts
----------------------------------------

On copies of the bank's first-pass database and extraction, with the
stage's scripts changed in each attempt; none was kept:

1. Changed nets timed on their placement in a later pass
   (``est::set_parasitics_src placement``): the repair ran through (25 cells
   added, 35 resized, one removed; setup +25.4 ps, hold +10.1 ps on its
   estimate), but the routing step stopped at once: a net that the repair
   made (``net10``) had no global route.
2. As 1, with the incremental global route started before the repair: it
   stopped at its end on a stored global route's segment that is neither
   horizontal nor vertical (GRT-0264, ``u_sram0_east.wdata[11]``), on the
   same SRAM's write data as the RSZ-0074 above.
3. As 2, with a full global route first: the repair's check then found a
   routed net without its wire (``cl_rd_ready[0]``), and the registers'
   clock mean read 209.1 ps against 307.5 ps before.

The global routes that the first pass's database carries, read back from
the routing step's guides, reach only part of some nets' pins; that is
where each attempt stopped. Not fixed.

Sign-off
========

``signoff run --record -j 6`` on both final databases:

- signoff-9, bank (bd883db's first pass): setup -5.2 ps at the slow corner
  on the same endpoint as signoff-7 (``cl_rd_ready[2]`` to cluster 2's
  output clock gate; the flow's final report reads -7.5 ps there), hold
  +7.0 ps; the clock slew passes (worst 49.4 ps against 60 ps, at
  ``g_cluster[3].u_slot.rd_data[12]``; 60.41 ps at signoff-7), and the
  clocks check failed only on its pending row, which said it failed. 26
  passed.
- signoff-10, hub: every check passed but clocks, which failed only on its
  pending row. With the row removed, signoff-11 printed ``SIGNOFF PASS
  srf_hub`` (27 passed): setup +26.6 ps, hold +8.0 ps, clock slew 44.8 ps
  against 60 ps (71.92 ps at signoff-8), port registers 35.2 ps from the
  mean against 53.3 ps, routing, drc and lvs clean.

The path of signoff-9 ends in two ``BUFx2`` wire buffers that the repair's
slew step added, driving 27.2 and 20.4 fF at 180 and 137 ps; the repair's
estimate had put the path at +25 ps or more. Since 6546d3b the slew repair
takes no ``BUFx2``.

Hub final report (flow's extraction): setup +22.1 ps, hold +2.7 ps at the
fast corner, 30,042 cells, utilization 48.3%, registers' clock 247.3 /
267.2 / 302.2 ps at the slow corner, port registers +35.0 ps from the mean.

The top on close-7's views (scratch)
====================================

The top ran in a scratch clone at f74166b's scripts with the routed views
of close-7's partitions (the partitions' abstracts are the same; the timing
views are close-7's), so that its stages could be read while the
partitions ran. Placement took 5 minutes. Its clock tree stage ended at
setup -300.4 ps, with repair spent on ``u_hub/scan_en`` (-307.3 ps after
it) and the banks' ``scan_en`` (-245.0 to -283.7 ps): the hub's view asks
for ``scan_en`` 512 ps before its clock pin, a shift-mode path that the
flow times in the functional period because it leaves ``scan_en`` free.
With setup from ``scan_en`` taken out of the flow's repair (f2c71e3, as in
the partitions' repair after routing) the stage ends at:

.. list-table::
   :header-rows: 1

   * - Top, scratch
     - Clock tree
     - Global route
   * - Setup / hold (fast)
     - +2.3 / +9.8 ps
     - -24.3 (TNS -74.7) / +10.0 ps
   * - Top registers' clock min / mean / max, slow
     - 522.7 / 537.1 / 550.9 ps
     - 515.1 / 529.1 / 553.9 ps
   * - Clock spread over all levels, slow
     - not read
     - 106.4 ps
   * - Port registers, farthest from the mean
     - -14.4 ps
     - +24.7 ps
   * - Overflow
     -
     - 0 after 30 iterations; the last congestion lay on the hub's east edge (x = 82 um, y = 190 to 210 um), one track over in a few gcells

Its detailed route on four threads went from 5,828 faults after the first
pass to 1,238 after the second and was then stopped by hand, since memory
had fallen to 5 GB free beside both partitions' repair routing. The top did
not run on this stop's partitions.

The bank's repair again at 6546d3b
==================================

The bank's repair ran again from its routed database with the slew repair
kept off ``BUFx2`` (6546d3b; ea7cf7b changed a comment only while it ran):
2 clock twins, 420 cells added, 33 resized, setup +13.3 ps on its estimate;
routing 881 changed nets to 0 faults in one attempt of 48.2 minutes; after
extraction setup -38.4 ps (TNS -307.2 ps), hold +7.9 ps at the fast corner,
11 slew pins. Its second pass stopped with RSZ-0074 at the same net as
before. The driver script outside the repository then took the stage's
stamp from the earlier run for a finished stage and started sign-off on
the earlier final database; that run was stopped by hand before it wrote
anything, the first pass was taken by hand (5_4_eco_pass1.odb copied to
5_route.odb, the stamp written again), and the final report, views and
sign-off ran on it.

signoff-12 (``--record -j 8``): ``SIGNOFF OPEN srf_bank``, 27 checks pass
and slack stays open on its pending row. ``cl_rd_ready[2]`` to the output
clock gate now meets timing (+7.6 ps), and one other endpoint misses:
``grant_slot[0]`` to ``u_sram1_east`` ``wd_in[11]``, -28.0 ps at the slow
corner (the flow's final report reads -46.0 ps on the grant path); hold
+8.4 ps, clock slew 48.6 ps, port registers 36.8 ps from the mean. Without
``BUFx2`` the setup step's estimate reached only +13.3 ps, and the grant
path, which sign-off passed after the earlier repairs, now misses. Not
read further in this stop.
