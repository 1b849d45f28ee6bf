=======================================================
top-route-1: the top routed in one pass, final and GDS
=======================================================

The top of top-grt-2 was routed with the detailed router stopped after its
first pass (``make top-route ROUTE_LAST_PASS=0`` at commit 0b652dc, six
threads), then given its final report and GDS at commit 5fa07c1 with the
routed partitions of route-2 merged in. It is the first top with a GDS, and
it is dirty: the router's faults are in it.

The first final report stopped with ODB-1111 ("cannot delete a system
created obstruction"). The top's die is L-shaped, and OpenROAD covers the
empty corner of its bounding box with one obstruction on each of the 30
layers, marked as its own. The stock report deletes every obstruction after
it writes 6_final.odb and before it writes the DEF. A final report hook
(``flow/srf/final_obstructions.tcl``) now releases those 30 obstructions to
that step, and the report and the GDS merge then ran through.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (top-grt-2)
     - Final report
   * - Setup WNS / TNS, slow (ps)
     - +10.6 / 0
     - -3.8 / -9.0
   * - Hold WNS, slow / fast (ps)
     - +17.8 / +10.1
     - -13.6 / -12.1 (TNS -174.8 fast)
   * - Top registers' clock, min / mean / max, slow (ps)
     - 477.5 / 490.6 / 503.8
     - 425.3 / 446.8 / 464.5
   * - Own spread, slow / fast (ps)
     - 26.3 / 27.2
     - 39.2 / 30.9
   * - Port registers, farthest from the mean, slow / fast (ps)
     - -13.1 / -12.9
     - -21.5 / +17.0
   * - Router faults
     - (overflow 0)
     - 6,293 after the first pass
   * - Cells, utilization, SLVT
     - 12,502, 54.8%, 10.7%
     - 12,502, 54.8%, 10.7%

The faults after the first pass lie on every layer from M2 to M7: 2,138 on
M2, 1,457 on M3, 1,299 on M4, 497 on M5, 409 on M6 and 20 on M7, with 471
on the vias and 2 on M1 (route log). The first pass took 24 minutes and the
whole detailed routing step 29.5 minutes, with 498,371 um of wire.

The worst hold paths of the final report run from ``cmd_data`` inputs to
the descriptor registers, which the clock reaches through a long leaf
balance chain; they were met at global route and lost about 22 ps with
extracted parasitics. The top's clock insertion came out 44 ps shorter
than the global route's estimate, which also widened the own spread.

The picture doc/figures/srf_route.png shows the routed top on M4 and above,
with the partitions' merged layouts.

Not done in this run: the router's remaining passes, and any timing repair
after routing. The sign-off run on this layout is recorded in signoff-2.
