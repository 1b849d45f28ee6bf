=====================================================================
close-4: both partitions from synthesis, and the repair's routing step
=====================================================================

Both partitions ran again from synthesis at commit 970dcc2: the bank with
the mended scan reorder in its clock tree stage (close-3), the hub with its
clock leaves held within 30 um. The repair's routing step was tried in a
new form on the hub's repaired database in a scratch folder.

The machine that held these runs was replaced before the repair stage
ended. Their databases and logs were lost with it, so the figures below
are those read from the runs' logs while they ran, and cannot be read
again; none of them was judged by ``signoff``. Both partitions run again
from synthesis in close-5.

Hub clock tree
==============

signoff-4 found a clock slew of 63.16 ps against 60 ps at the typical corner
on two register clock pins of the hub's ``g_chan[1]`` inbound FIFO entry 6.
Each gated FIFO entry clocks 256 registers in a column about 110 um tall on
the west edge; with the clock tree builder's own choice of cluster diameter
(50 um) one leaf buffer of that entry drove 10 registers spread over 80 um.
The hub's clock tree now keeps its leaf clusters within 30 um
(``-sink_clustering_max_diameter 30``, flow/backend.mk).

.. list-table::
   :header-rows: 1

   * - Level
     - After the clock tree stage (flow summary, slow corner, estimated)
   * - ``srf_hub``
     - register clock mean 279.7 ps, latest 302.9 ps; utilization 47.8%
   * - ``srf_bank``
     - register clock mean 310.7 ps; hold -6.0 ps at the fast corner, met
       after global route

Whether the hub's clock slew limit holds once routed has not been seen: the
hub was not judged.

Detailed routes
===============

Both detailed routes converged to 0 faults: the bank's on ten threads, the
hub's on six. Their wall times were not kept.

Repair routing in the whole design
==================================

970dcc2 made the repair's routing step route the changed nets in the whole
routed design, so that every neighbour is a normal net and the router checks
corner spacing and end-of-line rules against it (close-3 found 131 of the
hub's 135 and 303 of the bank's 307 sign-off routing faults between a
changed net and a held special wire).

On a copy of the hub's repaired database (six threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Whole design, changed nets unwired
     - The router's first iteration, 35 to 45 minutes, stopped at about 45%
       on a pin without access (DRT-1231): the SE pin of
       ``g_chan[2]`` inbound FIFO ``g_entry[0].word_q[47]``, on ``net5350``,
       a scan-enable leaf net that the repair had not changed
   * - The same, with ``net5350`` unwired as well
     - The first iteration passed that pin and ended at 3,276 faults; track
       assignment had taken every net of the design, so the step was doing
       a full detailed route (about two hours a pass). Stopped
   * - Extraction and repair of the new code on the patched database
     - The extraction printed its fault count summary; the repair added 4
       cells and named 286 nets to route

The whole-design form was dropped (8fb5798). The step routes in the cropped
design again, with every held segment on M2 to M6 drawn longer at both ends
by the technology LEF's end-of-line keep-out, end-to-end and corner
distances less the spacing (M2 and M3 0.013 um, M4 and M5 0.024 um, M6
0.016 um), so that a new wire keeps those distances from a held one. The
extracted database keeps its global routes, so a second repair pass can
start from it: the bank's repair estimated +10.5 ps and routed -70.7 ps
(close-3), and the second pass repairs on the extracted parasitics.

The repair stage in this form was running on both partitions' routes when
the machine was replaced; it has no result.
