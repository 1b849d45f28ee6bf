======================================================================================================================================
close-14: the repair after routing with the clock wires held, both partitions' final databases, views and sign-off on close-13's mends
======================================================================================================================================

The build folder kept close-13's results: the bank routed (its repair
stopped at its guard) and the hub repaired. The figures below come from
the flow's logs (``SUMMARY`` and ``Views:`` lines), the router's logs and
sign-off's reports.

The bank's repair stop
======================

In close-13 the bank's repair after routing stopped at its guard
(``ECO: 1 clock nets changed``): the slew repair (``repair_design``) took
the routed wire off the clock leaf net
``clknet_2_0__leaf_g_cluster[3].u_slot.u_slice.g_entry[1].g_piece[2].piece_clk``
and left its cells and pins unchanged. Read again in scratch runs of the
repair step on the bank's routed database (copies of the script with
probes, nothing written to the build):

- of the 396 pins over the slew limit that the step lists before the slew
  repair, 137 are ``SE`` pins of slice registers (up to 432 ps against
  the 320 ps limit, with ``scan_en`` free); whether the repair split the
  scan-enable nets of the lost leaf's registers was not read;
- 24 of the 27 signal nets of the seven cells that it resized are among
  the 78 signal nets that kept their pins but lost their wires;
- odb's journal prints nothing during the slew repair
  (``set_debug_level ODB DB_ECO 1``), so the wire is not lost in an undo;
- with every routed clock wire taken off its net before the slew repair
  (``dbWire detach``) and put back after it (``dbWire attach``), the repair
  made the same changes (186 slew violations, 7 cells resized, 263 buffers
  in 182 nets), and every clock net outside the clock leaf step's own
  nets had its wire again, the lost leaf with its 287-unit encoding.

Why the slew repair deletes that wire was still not found. 41772a2 holds
the routed wires of the clock nets (all but those that the clock leaf step
and a level's own clock step change) off their nets through the repairs
and puts them back after them (``eco_hold_clock_wires`` and
``eco_release_clock_wires`` in flow/scripts/eco_timing.tcl). A net that is
removed or gets a wire of its own in the meantime stops the stage, and the
guard still compares every clock net's pins and wire with the routed
database.

The hub's repair kept
=====================

41772a2 changes the repair's script, so it changes the hub's repair stamp.
The hub's repair step (eco_repair.tcl alone, four threads) ran again at
41772a2 in a scratch folder on the hub's routed database and its
extraction: it held 617 routed clock wires, and its patched DEF, guides and
global routes are byte for byte those of close-13's repair, whose routing
and extraction therefore stand. The list of changed nets differs only by
the two nets that close-13's routing attempts added after DRT-1231. The
hub's stamp was then brought up to date by hand, so that its repair was not
run again.

The hub: final, views and sign-off
==================================

``make build/srf_hub/views.done`` at 1b7b962 (the repair of close-13; the
final stage and views do not read the repair's scripts), four threads:

- Final report and GDS: 5 minutes; doc/figures/srf_hub_route.png is this
  run's routed hub.
- Views, one corner a session: 2 minutes a corner. The tables of
  view_ocv.tcl set the worst margin over the hub's inputs at ideal
  transitions to setup 28.7 / 39.7 ps and hold 24.4 / 26.9 ps (rise /
  fall) at the slow corner, 29.8 / 32.3 and 18.3 / 19.9 ps at the typical
  corner and 26.3 / 28.1 and 15.3 / 16.0 ps at the fast corner; 3,168
  check arcs were written as tables at each corner.
- signoff-29, ``signoff run signoff/srf_hub.toml --record`` at 41772a2,
  24 minutes: **``SIGNOFF PASS srf_hub``**, 27 checks pass. Functional
  mode: setup +42.9 ps (slow), hold +7.3 ps (fast) and +21.0 ps (slow).
  Shift mode: setup +6,311 ps (slow), hold +7.3 ps (fast). 40,077 timed
  endpoints.
- signoff-30, ``signoff run signoff/srf_hub_revb.toml --record`` on this
  hub copied as revision A and B (``make build/srf_hub_revb/revb.done``),
  25 minutes: ``SIGNOFF OPEN srf_hub_revb``, 26 checks pass; frozen stops
  again with "frozen.start is the final layout itself", and goals finds no
  changed-cell figure (the two 'tool:' rows). ``make revb-same
  REVB_SAME_LEVELS=srf_hub``: ``REVB_SAME PASS``, 10 files equal.

The bank: repair, SLVT swap, final, views and sign-off
======================================================

``make build/srf_bank/views.done`` at 41772a2, 23:23 to 01:40, four
threads, ten to route:

- Repair after routing, one pass: 887 routed clock wires held through the
  repairs; the guard found no clock net changed. 500 cells added, 24
  resized, 997 nets routed again (78 of them lost their wire in the
  repairs with their pins unchanged, none unexplained). Estimate: setup
  +26.3 ps (slow), hold +10.0 ps (fast), no slew pin.
- Routing of the changed nets: 0 faults at the first attempt, 116
  minutes, 16.7 GB (6,769 faults after the first pass, then 901, 761,
  ..., 4, 0).
- Routed and extracted (the flow's extraction): setup -46.2 ps (TNS
  -1,332.9 ps), from ``grant_slot[2]`` to ``u_sram1_east`` ``wd_in[26]``
  through an ``OA211x2`` of 227 ps and a hold buffer of 79.6 ps; hold
  +9.6 ps (fast), no slew pin; register clock arrivals moved by at most
  20.1 ps against the routed database (the two clock twin leaves).
- Final report: 25,783 cells, 52.2%, setup -63.5 ps, hold +9.6 ps.
- signoff-31, ``signoff run signoff/srf_bank.toml --record`` at 41772a2,
  10 minutes: ``SIGNOFF FAIL srf_bank``, 27 checks pass, slack fails:
  setup -11.3 ps at the slow corner, 7 of 9,308 endpoints, -36.7 ps in
  all, each from ``cl_wr_valid[2]`` to a clock gate enable in cluster 2
  (worst ``g_entry[0].g_piece[4].u_gate.u_icg/ENA``); hold +10.0 ps
  (fast). The input's budget counts from the reference register, whose
  clock arrives at 309 ps; the clock gate's clock pin sits upstream of its
  gated tree and is reached at 181 ps. Five of the path's eight cells were
  LVT or RVT.

2595f32 adds a step to the bank's final stage, flow/scripts/vt_swap.tcl
(``final_level_srf_bank`` in the Makefile): on the repaired and routed
database, with the repair routing's extraction, each LVT or RVT cell of a
setup path under 0 ps at the slow corner takes the SLVT cell of the same
name, whose size and pins are the same, so no wire changes. A round takes
only cells whose outputs have at least a guard of hold slack (with
``scan_en`` free, over both corners) and is taken back if any hold WNS
falls under the lower of its value and 5 ps; the guard then rises by
10 ps. A cell swap holds its nets' wires off them, as the repair does.

``make build/srf_bank/views.done`` at 2595f32, 02:09 to 02:24:

- SLVT swap: round 1 (217 cells, guard 20 ps) took fast hold under its
  floor and was taken back; round 2 (guard 30 ps) swapped 155 cells,
  setup -46.2 to -31.0 ps on the flow's extraction; round 3 swapped one
  cell and gained nothing. 156 cells in all; hold unchanged (+9.6 ps
  fast, +29.9 ps slow, in both modes). A scratch run with the guard
  doubling instead (20, then 40 ps) had swapped 93 cells for -30.7 ps.
- Final report: 25,783 cells, 52.2%, SLVT 10.3% (9.7% before), setup
  -48.3 ps, hold +9.6 ps. doc/figures/srf_bank_route.png is this run's
  routed bank.
- Views: worst margin over the bank's inputs at ideal transitions, setup
  53.0 / 48.4 ps and hold 32.2 / 34.5 ps (slow), 42.8 / 39.5 and 25.2 /
  26.5 ps (typical), 35.0 / 35.4 and 24.1 / 25.1 ps (fast); 746 check arcs
  written as tables at each corner.
- signoff-32, ``signoff run signoff/srf_bank.toml --record`` at 2b2465d
  (2595f32's scripts, a records commit after it), 10 minutes:
  **``SIGNOFF PASS srf_bank``**, 28 checks pass. Functional mode: setup
  +18.3 ps (slow, ``grant_slot[2]`` to ``u_sram1_east``), hold +10.0 ps
  (fast) and +30.6 ps (slow). Shift mode: setup +6,252 ps (slow), hold
  +10.0 ps (fast). 23,743 timed endpoints.

The flow's extraction reads the bank's worst setup 35 to 67 ps lower than
sign-off does (close-11: -45.2 against +2.1 ps; here -46.2 against
-11.3 ps before the swap, and -48.3 ps in the final report against
+18.3 ps after it), not always on the same path. The swap's
target is the flow's own figure, so it stops short of 0 there.

The top to its global route on the new views
============================================

``make top-grt`` ran twice: at 2595f32 on the bank's views of 41772a2
(before the swap), 01:40 to 02:08, and on the final views of both
partitions (the bank of signoff-32, the hub of signoff-29), 02:24 to
02:55. The top's placement and synthesis are close-13's (2c94c33); the
clock tree and global route ran again because the views changed. Flow
figures at the end of the global route stage (placement estimates after
global routing, the partitions through their views):

.. list-table::
   :header-rows: 1

   * - Bank views
     - Clock tree (setup slow / hold fast)
     - Global route (setup slow / hold fast)
     - Worst setup path
   * - 41772a2 (bank before the swap)
     - not read
     - -53.2 ps (TNS -489.3) / +7.5 ps
     - ``cl3_wr_valid[2]`` into ``u_bank3``, whose view asks 332.4 ps of setup
   * - 2595f32 (bank of signoff-32)
     - -19.2 ps (TNS -66.9) / +9.0 ps
     - -43.1 ps (TNS -177.8) / +3.6 ps
     - ``cl3_wr_data[88]`` into ``u_bank3``, whose view asks 328.0 ps of setup

On the final views the worst path runs from the top's port through one
input buffer (22 ps) to bank 3's pin: the port's budget (373 ps after the
top's reference register, which the clock reaches at 574.8 ps) leaves the
data at the bank's pin 395.5 ps after that register's clock, and the
bank's clock pin is reached at 220.6 ps. The view's setup figure is the
bank's own path from the pin, with its OCV, on the flow's extraction of
the bank, which reads the bank's worst setup 66.6 ps lower than sign-off
does (-48.3 against +18.3 ps). The top's timing of the partitions'
inputs carries that difference. A scratch timing session of the bank
alone (its final database and constraints, the slow corner, read once
with the flow's 6_final.spef and once with sign-off's SS.spef; nothing
written to the build) read ``cl_wr_data[88]`` at +2.1 ps on the flow's
extraction and +19.1 ps on sign-off's, to the same slice register. Its
worst figures over the bank (-56.6 and -1.0 ps) differ from the final
report's and sign-off's by 8 to 19 ps, so these are indications only. On
them the extraction accounts for about 17 ps of this path; the rest of
the top's -43.1 ps lies on the top's side (bank 3's registers are clocked
13.2 ps before the top's mean, and the top derates its own clock paths to
the reference register and to the bank's pin) and was not separated. The top's detailed route,
repair, final, views and sign-off did not run: the detailed route alone
took about two hours a level on this machine.

7a692d3 corrected vt_swap.tcl's comments (a round taken back does not end
the swap; the guard rises) and moved a procedure before its first use.
Run again at 7a692d3 on the bank's repaired database in a scratch folder,
it wrote a 5_route.odb byte-identical to the build's, with the same
figures, so the bank's final stamp was brought up to date by hand and the
final database, views and signoff-32 stand.

CI
==

ci-40 at be97990: ``bash .ci/run`` on a fresh clone with an empty HOME,
beside the top's clock tree: 26 steps passed, 0 failed, 17 minutes.
