================================================================
signoff-2: the top's first full sign-off run and its own checks
================================================================

``signoff run signoff/srf.toml --record -j 8`` ran on the routed top of
top-route-1 (its 6_final.odb and GDS with the partitions of route-2 merged
in, and its synthesized netlist), with both modes (``func`` and ``shift``)
at every corner, at commit 3b652c7. The partitions were not run again; their
runs are in signoff-1. A first attempt at ``-j 2`` was stopped after 100
minutes, when the drc check had reached 18 of its 341 windows at about one
a minute.

The verdict is ``SIGNOFF FAIL``: 21 checks pass and equiv, macros, routing,
drc, lvs, slack, electrical and levels fail. frozen, antenna, rebuilt,
faults and record do not apply; the run wrote its 25 figures to
runs/signoff.csv. The run took 108 minutes at eight jobs, 80 of them in drc,
beside other work.

.. list-table::
   :header-rows: 1

   * - Check
     - ``srf``
   * - lock, size, structure, design, bench, coverage, mutants, gatesim, rtl,
       crossings, placement, grid, parasitics, corners, power, ir, clocks,
       sdc, constrained, exceptions
     - pass
   * - equiv
     - fail: 32 of 3,091 macro inputs differ from the synthesized netlist
       (``u_bank0`` to ``u_bank3`` ``scan_in``)
   * - macros
     - fail: 12 differences each between the partitions' LEF in the layout
       and their routed abstracts (obstructions)
   * - slack
     - fail: setup -3.8 ps at the slow corner (one endpoint,
       ``u_arbiter.grant_slot[0]`` to ``u_bank3/grant_slot[0]``); hold
       -26.4 ps slow, -22.2 ps typical, -22.5 ps fast (8, 19 and 36
       endpoints, ``cmd_data`` to the descriptor registers), in both modes
   * - electrical
     - fail: slew up to 42.5 ns on 2,173 scan-enable pins at the slow
       corner (2,155 at the others); 7 ``scan_in`` ports with no buffer
   * - routing
     - fail: 3,837 rule faults of the router's checker, 34 of 38 items
   * - drc
     - fail: 996 markers in 16 rules on the 341 of 1,702 windows that the
       deck ran on (M4 to M6 spacing and bends, V4 and V5 spacing); the
       places that the report names lie mostly between x 82 and 100 um and
       y 195 and 215 um, where the hub's buses meet the banks' corridor
   * - lvs
     - fail: 296 shorts, among them VDD to VSS on M6 at (1.272, 368.640) um,
       the north-west corner of the top's grid, where the GDS has metal that
       the database does not (see below); the shorts remain without that
       metal
   * - levels
     - fail: no passing run of either partition has judged its GDS
       (signoff-1 failed)

Figures of the run: IR drop 0.58% (4.05 mV, VSS), power 7.4 mW for the
top's own cells on the bench's workload (the partitions count only as their
Liberty states), clock latency 468.9 ps, clock skew 39.2 ps among the top's
own registers, port registers within 17.7 ps, utilization 54.8%.

Findings and what was changed
=============================

An earlier run at ``-j 2`` on the same layout also failed structure on the
byte-address bits ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, which the
register port ignores, and on bit 0 of ``axi_bresp`` and ``axi_rresp``,
which is 0 for both responses that the port gives (OKAY and SLVERR). Both
are now listed with their reasons (commits f177d7f and its parent), and
structure passes in this run.

equiv fails because the RTL fed every partition's ``scan_in`` from the top's
``scan_in`` ports, while the scan stitch drives each bank's from the
previous partition's ``scan_out`` (hub, then bank 0 to 3). ``[[inserted]]``
can only name ports, so the RTL now chains the partitions' scan paths in the
stitch's order (commit 60835fc, a change after the RTL freeze whose reason
is this report). With the top synthesized again from that RTL in a scratch
folder, ``signoff run --only equiv`` passes 6 of 6 items against this
layout's final netlist, and ``--only design,bench,rtl`` passes.

The scan-enable slew comes from the top's constraints, which held
``scan_en`` at 0 in the flow as well: the flow saw a constant and never
buffered its net of 2,153 loads. The flow now leaves it free, as the
partitions' flows do, and the stitch starts each chain behind its port's
buffer (commit 9dd9e8e). A scratch placement from that commit has
``scan_en`` on one BUFx12 and the scan flops on 62 repaired nets of at most
92 loads, and every ``scan_in`` port on one buffer.

The macros failure is real. The top's database took the partitions' masters
from their placement abstracts, whose obstructions start 0.97 um inside each
partition's edge, while the routed partitions have metal from 0.47 um, so the
top's router could use that band. The database is now built on the routed
abstracts at the floorplan stage (commit 3b652c7), and a scratch floorplan
holds the routed obstructions.

The hold misses lie on paths from the ``cmd_data`` inputs to the descriptor
registers. They were met at global route (+10.1 ps) and lost about 22 ps
with extracted parasitics; no timing repair ran after routing. The routing,
drc and lvs failures come from the router having been stopped after its
first pass.

The lvs report names one place where the GDS has metal that the database
does not: M6 at (1.272, 368.640) um, the north-west corner of the top's grid.
It comes from the GDS merge. Each level's GDS writer names its generated via
cells by their cut arrays alone, and the bank's GDS holds a cell
``VIA_VIA56_3_2_66_58`` whose M6 enclosure is 0.230 um tall where the top's
is 0.194 um. The merge added the shapes of both into one cell, so every such
via in the top grew by 18 nm on each side on M6. The partitions' GDS now
enter the merge as copies whose via cells carry the partition's name
(``flow/scripts/gds_partition_copy.py``, renaming 12 cells in the bank and
10 in the hub). A scratch merge of this layout with the renamed copies holds
only the top's own enclosure at that corner. ``signoff run --only lvs`` on
that scratch GDS still finds 296 shorts, VDD to VSS among them, but no
longer a place where the GDS and the database differ, so those shorts lie in
the routed database itself, whose router faults include shorts between
signal nets and both supplies (routing check above).

None of these changes is in the layout that this run judged: the top's next
run takes them all.

Own checks through the hierarchy
================================

``make checks CHECK_STAGE=6_final SCAN_LEVELS="srf_bank srf_hub srf"
XPROP_LEVELS="srf srf_bank srf_hub"`` ran at commit 5fa07c1 on the final
databases of top-route-1 and route-2; it stopped after the clock tree
check, and ``make checks-flat`` then ran on its own.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset run, RTL
     - pass
   * - Four-state reset run, final netlists of all three levels
     - pass
   * - Scan shift, every chain
     - pass: bank 4,329 flops on 8 chains (801 cycles), hub 9,415 on 8
       (1,436), top with both partitions 28,843 on 9 chains (3,861)
   * - SLVT share
     - pass: every level and the whole at most 25%
   * - Insertion delay and skew through the hierarchy, slow / fast
     - fail: core_clk latest arrival 565.4 / 369.9 ps (at most 595), skew
       over all levels 104.4 / 62.5 ps (at most 100); ctl_clk 504.4 /
       328.4 ps, skew 10.8 / 7.8 ps; the top's own core_clk registers
       39.2 / 30.9 ps of skew; partition pins 206.8 to 253.7 / 141.1 to
       168.3 ps (share 280), the partitions' own figures over their shares
       as in signoff-1; 42 / 17 port-register buses 30.1 to 65.0 / 30.7 to
       43.1 ps from the top's mean arrival (at most 30)
   * - Flat timing, func mode, slow / fast
     - fail: setup -74.4 ps (270 endpoints, TNS -6,331 ps) / +262.7 ps;
       hold -15.6 ps (2 endpoints) / -15.9 ps (35, TNS -209.5 ps)
   * - Flat timing, shift mode, slow / fast
     - fail: setup met; hold -15.3 ps (1 endpoint) / -17.0 ps (10)
   * - IR drop split between the levels
     - pass: VDD 0.541% in the top and 0.314% in the bank, 0.855% in all;
       VSS 0.579% and 0.352%, 0.931% (at most 2.0%); the partitions' figures
       come from ``signoff run --only ir`` on their route-2 layouts

The worst flat setup path runs from the arbiter's ``grant_slot`` through
bank 3 to an SRAM's ``wd_in``, the path that fails inside the bank alone
(-49.3 ps in signoff-1); flat, it is 25 ps worse. The flat hold misses are
the top's ``cmd_data`` paths above.

The port registers that miss their 30 ps lie inside the partitions (the
hub's channel registers and the banks' cluster ports). Their arrival is the
partition pin's plus the partition's own tree, which the script measures at
241.6 to 284.4 ps inside the hub at the slow corner, while the top's tree
balances its registers to the 235.6 ps internal delay that the hub's view
gives (top-grt-2). The top's own port registers stay within 21.5 ps of
their mean (final report, top-route-1).
