================================================================================================================================
close-15: views on sign-off's extraction, the banks clocked after the top's registers, and the top routed and signed off on them
================================================================================================================================

The build folder kept close-14's results: both partitions final with their
views (the bank of signoff-32, the hub of signoff-29) and the top to its
global route on those views (top-grt-4). The figures below come from the
flow's logs (``SUMMARY`` and ``Views:`` lines), scratch timing sessions on
copies of the top's global-route database (nothing written to the build),
the router's logs and sign-off's reports.

The interfaces at the top's global route
========================================

top-grt-4 read setup -43.1 ps at the slow corner, from ``cl3_wr_data[88]``
into bank 3. Scratch sessions on a copy of its global-route database, with
its global routes as parasitics (``estimate_parasitics -global_routing``
reproduces the flow's -43.10 ps), timed every partition's inputs and
outputs at the slow corner (setup) and the fast corner (hold):

.. list-table::
   :header-rows: 1

   * - Partition
     - inputs, setup
     - inputs, hold
     - outputs, setup
     - outputs, hold
   * - ``u_bank0``
     - -28.0 (``cl_wr_data[88]``)
     - +35.1
     - +193.8
     - +29.1
   * - ``u_bank1``
     - -22.5
     - +35.2
     - +195.8
     - +13.0
   * - ``u_bank2``
     - -34.3
     - +35.6
     - +182.0
     - +86.8
   * - ``u_bank3``
     - -43.1
     - +39.1
     - +132.8
     - +85.0
   * - ``u_hub``
     - +73.1
     - +16.3
     - +154.4
     - +30.2

So every bank misses setup at the same input, ``cl_wr_data[88]``, whose
path runs inside the bank to an SRAM's write data and whose view asks
328 ps of setup, while the same banks' input hold and outputs have
margin. Bank 3 is the worst only because its clock pin sits earliest.

Two causes were separated:

- The views came from the flow's extraction, which reads the bank's
  worst setup 66.6 ps lower than sign-off's (close-14). The same session
  with views written from sign-off's extraction read the banks' inputs
  9.7 to 9.8 ps better (bank 3 -33.4 ps, bank 1 -12.7 ps) and their
  inputs' hold 6.9 to 7.6 ps better. Sign-off's extraction is one SPEF
  for every corner (its SS, TT and FF files are byte-identical but for the
  date), from the kit's RC rules with its own via resistances.
- The top's clock paths to a partition's registers and to its own
  registers part at the clock port, so the 5% OCV takes both whole paths
  (about 545 ps each at the slow corner) on every path between them, while
  each partition was balanced to the top's registers' mean and its port
  budgets (400 ps for ``cl_wr_data`` after its own registers, against the
  top's 373 ps after its mean) hold no allowance for it.

The mends (834e2db)
===================

- The views of every level read sign-off's extraction:
  ``signoff run signoff/LEVEL.toml --only parasitics --out
  build/signoff/LEVEL_rc`` (make's ``rc.done`` targets; 106 s for the
  bank, 117 s for the hub), then flow/scripts/partition_views.tcl reads
  its SPEF of the corner. This covers the partitions' views, the top's own
  views and both revision B views. The flat run reads the same SPEFs.
- flow/srf/partition_feeds.tcl gives each partition a clock target from
  the top's mean: the banks +25 ps at the slow corner and +17.5 ps at the
  fast corner, the hub 0. The clock tree stage and the repair's feed
  balance after routing bring each partition to its target.

Views on sign-off's extraction (``make -j2 build/srf_bank/views.done
build/srf_hub/views.done`` at 834e2db's scripts, 04:11 to 04:20), worst
margins that the OCV tables add at ideal transitions, setup / hold, rise:

- bank: slow 50.2 / 31.6 ps, typical 40.0 / 24.6 ps, fast 32.9 / 22.5 ps
  (on the flow's extraction in close-14: slow 53.0 / 32.2 ps);
- hub: slow 28.4 / 24.1 ps, typical 21.1 / 18.0 ps, fast 22.7 / 15.1 ps.

Runs stopped by hand
====================

- The first views run at 834e2db's scripts was stopped during sign-off's
  extraction, two minutes in, after a comment in partition_views.tcl
  changed (the run's stamp had been taken before the edit), and run again
  whole.
- The first ``make top-grt`` after the views was stopped after four
  minutes, in the top's placement, so that the clock targets would go
  into the run; it had written the top's floorplan again, which the views'
  abstracts change. Nothing of it was kept.

The top to its global route
===========================

Each run is ``make top-grt``, from the top's floorplan (the views'
abstracts change it), on the views above.

- top-grt-5, banks' target +30 ps slow and +21 ps fast (a trial, not
  committed): clock tree setup +11.4 ps, hold +8.1 ps; global route setup
  +0.4 ps, hold +8.7 ps, TNS 0. The banks sat +11.2 to +42.0 ps from the
  top's mean at global route. Its scratch interface timing: bank inputs
  setup +0.4 (bank 3) to +20.5 ps, hold +14.5 to +37.0 ps; outputs setup
  at least +100.3 ps. But the spread over all levels would be about
  S + 67 ps once the banks sit at their target S (their latest registers
  39.7 ps after their mean, the top's earliest about 27 ps before its
  own, close-12), which leaves S at most about 28 ps for the
  requirements' 100 ps.
- close-15, banks' target +25 ps slow and +17.5 ps fast (834e2db), 04:57
  to 05:14: clock tree setup +11.0 ps, hold +0.6 ps (fast); global route
  setup -8.1 ps on one endpoint (``cl3_wr_data[88]`` into bank 3, which
  sat +5.4 ps from the top's mean at global route against its +25 ps
  target), hold +7.4 ps, TNS -8.1 ps; spread over all levels 117.2 ps
  slow and 69.2 ps fast at global route, before the repair's feed
  balance (top-grt-4: -43.1 ps, TNS -177.8 ps, hold +3.6 ps).

The top routed, repaired and finished
=====================================

``make build/srf_top/own_views.done`` at 834e2db, on close-15's global
route, twelve threads for routing and four for the rest:

- Detailed route: 0 faults after 71.5 minutes (6,167 faults after the
  first pass, then 1,000, 61, 33, 4, 0).
- Repair after routing, one pass. The partitions' feeds were balanced
  first on the extracted parasitics, with the pad stage measured at
  20.2 ps slow and 13.3 ps fast on 22 routed stages: bank 3 sat -33.0 ps
  slow from its target and took 2 pad stages, bank 1 (+25.4 ps) and the
  hub (+37.5 ps) gave up 1 and 2, banks 0 and 2 (+1.3 and -2.4 ps) kept
  theirs. Before the repair: setup -34.2 ps (TNS -114.0 ps), hold
  -15.5 ps at the fast corner. Then slew, setup and hold: 310 cells
  added, 6 resized, 3 removed, 626 nets routed again; estimate setup
  +20.0 ps, hold +10.1 ps, no slew pin.
- Routing of the changed nets: 0 faults at the first attempt, 59.7
  minutes (5,917 faults after the first pass, then 470, 413, 12, 10, 10,
  0).
- Routed and extracted (the flow's extraction): setup +21.7 ps, hold
  +6.7 ps at the fast corner, no slew or capacitance pin.
- Final report: 12,799 cells, 53.7% of the top's core, SLVT 9.0%, setup
  -1.0 ps on one endpoint (``cl2_wr_data[88]`` into bank 2; TNS -1.0 ps),
  hold +10.1 ps (fast); register clock at the slow corner 453.0 to
  509.0 ps (mean 474.0 ps, spread 55.9 ps), 321 port registers within
  34.9 ps of the mean.
- doc/figures/srf_route.png is this run's routed top.
- Sign-off's extraction of the top (``rc.done``), then the top's own
  views stopped at their first corner: view_ocv.tcl set every input's
  zero delay under ``core_clk`` first, which the AXI and control inputs,
  counted from a ``ctl_clk`` reference pin, refuse (sign-off's
  ``at_mean_arrival`` can replace such a delay only under its own
  clock). 2acb187 mends it. The bank's slow view written with the mended
  script in a scratch folder is byte-identical to the build's, and the
  top's slow view has 2,914 check arcs with the level's derates.

The own views after the mend
============================

``make -j2 build/srf_top/own_views.done`` at 2acb187 (08:24 to 08:43):
the mended script changes both partitions' view stamps, so their views
were written again; their content was unchanged, so the top's stamp of
its partition views held and nothing of the top ran again. The top's own
views then wrote 2,914 check arcs a corner with the level's derates
(worst margins at ideal transitions, setup / hold, rise: slow 90.5 /
38.9 ps, typical 67.3 / 29.2 ps, fast 54.6 / 23.8 ps).

The top's sign-off
==================

signoff-35, ``signoff run signoff/srf.toml --record`` on the top above,
08:10 to 09:03 (drc 53 minutes, beside the project's checks and a CI
trial): **``SIGNOFF PASS srf``**, 29 checks pass. Setup +25.5 ps at the
slow corner, hold +4.8 ps at the fast corner; shift mode setup
+5,410.9 ps, hold +4.8 ps; clock slew 25.1 ps; IR drop 0.84%; mean
arrival at the top's registers (sign-off's extraction) core_clk 468.7 ps
slow and 312.8 ps fast, ctl_clk 506.7 ps and 330.4 ps. Its levels check
takes each partition's run from its ``[[macro]]`` report (signoff-29,
signoff-32).

The project's checks (checks-close-15)
======================================

``make checks CHECK_STAGE=6_final SCAN_LEVELS="srf_bank srf_hub srf"``
at 834e2db on the databases of signoff-29, signoff-32 and signoff-35. The
four-state reset runs, the scan shift (bank 4,329, hub 7,357 and all
levels 26,785 scan flops on 8, 8 and 9 chains) and the SLVT share
(11.86% whole) pass. The clock check fails, which stopped the target
before the flat run and the IR split; those ran after it on their own.

- Clock through the hierarchy (flow's extraction), slow / fast: core_clk
  latest arrival 605.3 / 409.9 ps against 595, skew over all levels
  113.6 / 82.1 ps against 100: **missed at the slow corner**. ctl_clk
  547.6 / 358.3 ps and 9.0 / 6.4 ps. Partition clock pins 234.7 to
  247.7 ps slow. The bank's own tree reads 361.3 ps late with 70.4 ps of
  skew (close-12, on the bank of signoff-18: 345.1 ps and 59.6 ps); the
  hub's 320.9 ps and 54.9 ps; the top's own 55.9 ps. Port registers up to
  92.6 ps slow and 66.4 ps fast from the top's mean (40 and 24 buses over
  30 ps). The banks' +25 ps target raises the latest arrival and the
  spread by about as much; the estimate that led to it, S + 67 ps of
  spread, took the bank's internal range from its view (79.3 ps) and the
  top's earliest register from close-12, and reads 21.6 ps under the
  check's figure. A smaller target, with the banks' inputs closed another
  way, was not tried.
- Flat timing on sign-off's extraction (``make checks-flat``, 08:40 to
  09:01): functional mode setup +7.6 ps slow (``cl2_wr_data[88]`` into a
  bank 2 slice register), hold +24.3 ps slow and +2.8 ps fast (the hub's
  lane registers into the top's lane pipe); shift mode setup +5,394.6 ps
  slow and +6,009.8 ps fast, hold +24.3 and +2.8 ps, with ``scan_en``
  starting setup and hold paths (hold +84.8 ps slow, +31.6 ps fast).
  Every run passes. Each reports 1,953 drivers without parasitics.
- ``make faults-flat-scan-en``: the shift mode with ``scan_en`` held at 1
  fails with ``FLAT ERROR scan_en starts no setup path`` and ``no hold
  path``, as it must.
- ``make checks-ir`` first ran before signoff-35 had written its report
  and failed (``IR ERROR srf: no sign-off report``); run again after it:
  VDD 0.835% + 0.409% = 1.244%, VSS 0.675% + 0.424% = 1.099%, within 2%.

Revision B partitions
=====================

``make build/srf_bank_revb/revb.done build/srf_hub_revb/revb.done
revb-same`` copied both signed-off partitions with their new views as
revision A and B: ``REVB_SAME PASS``, 10 files equal for each.

- signoff-33, ``signoff run signoff/srf_bank_revb.toml --record`` (12 minutes): setup
  +18.3 ps, hold +10.0 ps, ``SIGNOFF OPEN srf_bank_revb``, 27 checks pass,
  open on frozen and goals ('tool:' rows), as in signoff-25.
- signoff-34, ``signoff run signoff/srf_hub_revb.toml --record`` (24 minutes): setup
  +42.9 ps, hold +7.3 ps, ``SIGNOFF OPEN srf_hub_revb``, 26 checks pass,
  open on frozen and goals, as in signoff-30.
