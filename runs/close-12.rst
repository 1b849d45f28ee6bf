=========================================================================
close-12: the top's repair, final and sign-off on the partitions of
signoff-18 and signoff-22, the revision B network bus on M6, and the
frozen check tried again
=========================================================================

The build folder kept close-11's results, so the top went on from its
routed database (close-11) with ``make build/srf_top/own_views.done`` at
3ef22d1: its repair after routing, the final report, the GDS and its own
views. The figures below come from the flow's logs (``SUMMARY`` and
``REVB`` lines), the router's logs and sign-off's reports.

The frozen check tried again
============================

The machine's ``signoff`` is now version 1.6d. Both partitions' revision B
configurations were run again with ``--record``, unchanged, on close-11's
revision B folders (revision A's layouts copied):

- signoff-25, ``signoff run signoff/srf_bank_revb.toml --record``, 6
  minutes: ``SIGNOFF OPEN srf_bank_revb``, 27 checks pass; frozen stops
  again with "frozen.start is the final layout itself", and goals again
  finds no changed-cell figure. Every figure written to runs/signoff.csv
  equals signoff-21's.
- signoff-26, ``signoff run signoff/srf_hub_revb.toml --record``, 13
  minutes beside the top's repair routing: ``SIGNOFF OPEN srf_hub_revb``,
  26 checks pass, open on frozen and goals as before; figures equal
  signoff-24's.

The four 'tool:' rows in signoff/pending stay, each naming these runs.

The top's repair, final report and views
========================================

``make build/srf_top/own_views.done`` at 3ef22d1 ran from close-11's
detailed route (0 faults), six threads for routing, four for the rest,
05:29 to 06:25:

- Repair after routing, one pass: the partitions' clock feeds were balanced
  first on the extracted parasitics (2 pad stages added, 3 removed; the
  expected offsets from the top's mean within 9.6 ps at the slow corner),
  then slew, setup and hold. 270 cells added, 6 resized, 3 removed, 557
  nets routed again; estimate setup +8.8 ps, hold +10.2 ps at the fast
  corner, no slew pin.
- Routing of the changed nets: 0 faults at the first attempt, 39.9
  minutes (6,019 faults after the first pass, then 488, 426, ..., 2, 0).
- Routed and extracted (the flow's extraction): setup +8.7 ps, hold
  +2.4 ps at the fast corner, no slew pin.
- Final report: 12,886 cells, 53.7% of the top's core, setup +5.0 ps,
  hold +2.4 ps (fast), SLVT 9.5%; register clock at the slow corner 461.7
  to 522.7 ps (mean 488.9, spread 61.0 ps), 319 port registers within
  33.7 ps of the mean.
- doc/figures/srf_route.png is this run's routed top.

Sign-off of the top
===================

- signoff-27, ``signoff run signoff/srf.toml --record`` at 3ef22d1, 29
  minutes (drc 28): ``SIGNOFF FAIL srf``, 26 checks pass, routing, drc,
  lvs, grid, ir, equiv and macros among them. Slack and electrical fail
  only because nothing failed under their pending rows any more (setup
  +14.3 ps, hold +5.6 ps; no slew over the limit at the scan outputs,
  which 48fde19 buffers beside their ports). Levels stayed open: for each
  partition's GDS it found the newest sign-off run of that layout, which
  was its revision B run (signoff-25, signoff-26), open on frozen.
- bf3e380 names each partition's revision A run in the top's
  configuration (``report`` under each ``[[macro]]``) and removes the top's
  slack, electrical and levels rows from signoff/pending.
- signoff-28, the same command at bf3e380, 28 minutes: **``SIGNOFF PASS
  srf``**, 29 checks pass. Setup +14.3 ps at the slow corner, hold +5.6 ps
  at the fast corner (+12.7 ps slow), clock slew 46.5 ps, port registers
  32.7 ps apart (sign-off's figure), clock skew 58.1 ps over the top's own
  registers, static IR drop 0.83%, 107,007 cells over all levels, no
  router or deck fault.

With signoff-18 (bank) and signoff-22 (hub), every level of revision A
passes sign-off with ``--record`` on layouts that ``make`` built: the
partitions from synthesis at a47d40a, the top from its floorplan at
3a84c3b through its repair at 3ef22d1.

The project's own checks on the final databases
===============================================

Run at bf3e380 on the databases of signoff-18, signoff-22 and signoff-28.

- ``make checks-clock`` (two threads): through the hierarchy, core_clk's
  latest register arrival is 584.3 ps slow and 391.2 ps fast (at most
  595), ctl_clk's 571.4 and 373.7 ps (at most 714), and the skew over all
  levels 85.2 ps slow and 62.1 ps fast (at most 100): these three targets
  are met. The script fails on the plan's shares below them: skew inside
  each level (bank 59.6 ps, hub 54.9 ps, the top's own 61.0 ps at the slow
  corner, against 40), insertion inside each partition (bank 345.1 ps, hub
  320.9 ps, against 280; the top reaches the partition pins in 224.9 to
  257.5 ps), and port registers up to 54.7 ps (``cl3_wr_data``, slow) and
  37.9 ps (fast) from the top's mean, against 30.
- ``make checks-flat`` (four threads): shift mode passes at both corners
  (hold +24.8 ps slow, +4.7 ps fast). The functional mode fails: setup
  -21.9 ps at the slow corner on 36 endpoints, all from
  ``u_arbiter.grant_slot`` through bank 3 to ``u_sram1_east`` ``wd_in``
  (the flow's own extraction of the bank, which reads the bank alone at
  -41.8 ps where sign-off reads +2.1 ps), and hold -10.3 ps at the fast
  corner on 100 endpoints, from bank 3's cluster write inputs
  (``cl3_wr_data``) to its slice registers, whose clock arrives 66 ps after
  the top's mean, the lateness that the port-register figure above shows.
- ``make checks-ir``: ``IR_SPLIT PASS``, VDD 0.832% (top) + 0.408% (bank)
  = 1.240%, VSS 0.673% + 0.423% = 1.096%, each within 2%.
- ``make checks-scan CHECK_STAGE=6_final SCAN_LEVELS='srf_bank srf_hub srf'``:
  ``SCAN_SHIFT PASS`` on each level: the bank's 4,329 and the hub's 7,357
  scan flops on their chains, and the top with four banks and the hub,
  26,785 scan flops on 9 chains, shifted through in 3,616 cycles.
- ``make checks-slvt CHECK_STAGE=6_final``: ``SLVT_SHARE PASS``, top
  9.53%, bank 9.84%, hub 18.55%, whole 11.63% of 143,902 cells.
- ``make checks-xprop-netlist CHECK_STAGE=6_final`` with the three final
  netlists: ``XPROP_SIM PASS``, 2,709 output checks, none unknown.
