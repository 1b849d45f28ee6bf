=================================================================================================================================================================
close-12: the top's repair, final and sign-off on the partitions of signoff-18 and signoff-22, the revision B network bus on M6, and the frozen check tried again
=================================================================================================================================================================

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
  257.5 ps), and port registers up to 58.0 ps (slow) and 37.9 ps (fast) from the
  top's mean over the 227 that it checks, against 30 (its log names the
  first register over 30 ps of each bus, up to 54.7 ps at ``cl3_wr_data``,
  and the worst of all in its summary).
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

The flat timing runs report 1,959 unannotated drivers. A run of the same
script with ``report_parasitic_annotation -report_unannotated`` at the slow
corner lists them: every one drives no load, so no timed path passes them.
They are 1,915 clock-tree load cells (``clkload*``: 365 in each bank, 237
in the hub, 218 in the top), the four unread AXI address inputs, 36 of the
top's placement buffers (``place11835`` and others) whose output nets have
no load, and in each bank one leaf buffer of the ``piece_clk`` tree
(``clkbuf_3_3__f_g_channel[0].u_slot.piece_clk``) with no register left
on its leaf. The dead buffers are left in place; where they come from was
not traced.

Revision B of the top
=====================

A trial first ran ``make top-revb`` with the M6 track assignment alone
(before its commit in 58d95ca) on a scratch copy
of close-11's routed top before its repair (four threads, 06:00 to 06:55),
to judge the bus before revision A was signed off. Then ``make revb`` ran
on the signed-off revision A, copied into build/srf_top_reva.

Trial, on the unrepaired route
------------------------------

Each bus net takes a free M6 track in the order of the hub pins where the
band has one (467 of 516 nets; 49 M4 nets spread over the band), against
each net on its hub pin's layer before (57% on M4 in revb-eco-1). The change
step passed its checks in 2.4 minutes (1,760 of 12,619 own cells changed,
3 repeaters a net, no clocked cell changed, no overflow), the changed nets
(2,493) routed to 0 faults in 57 minutes, and 87.3% of the bus's wire lay
on M6. The routed checks failed:

- Network outputs -99.8 ps at the slow corner: the hub's output pin drove
  the first third of the run, 44 fF, and its view times that at 589 ps
  from its clock pin, against 476 ps into 1.4 fF. Network inputs -32.7 ps
  (three BUFx6f stages of about 100 ps each).
- Register clock arrivals moved by up to 16.5 ps (167 registers over
  5 ps, +3.0 ps on average). The clock wires in the band are mostly M4
  along the arm's north edge (735 um of them, the partitions' feed lines
  among them), and the extraction gives them the bus's coupling:
  ``clknet_2_3_0_core_clk_regs`` 18.1 fF before, 24.9 fF after, and
  ``clknet_partitions`` 25.4 and 28.5 fF.
- 379 of 2,064 bus nets had less than 80% of their wire on their track's
  layer. These are the short nets at the ends of each chain, so the check
  now judges each port's chain as a whole (58d95ca).

58d95ca keeps the bus off the clock wires (three pitches on its own layer,
one from an M4 clock wire under M6), puts an output's first repeater beside
the hub pin, and makes every repeater a BUFx12f.

On the signed-off revision A
----------------------------

- 58d95ca: the slew repair stopped with RSZ-0074 on ``_2013_``, a net of
  a cell that revision A's repair added, whose pin sits beside its stored
  global route (the cause read in close-10).
- e540d5e routed every net globally afresh after finding the pins' access
  points. Removing revision A's extra chain buffers then stopped with
  GRT-0703, where the router joins two nets' routes; with those edits made
  first (ddffef2, 7ec958c) the slew repair stopped with RSZ-0074 on
  ``net10473``, a net that holds wires and whose fresh route reached 1 of
  its 26 pins. The fresh route leaves such nets as they are.
- 84ff360 goes back to the stored routes and lets a
  repair step that stops with RSZ-0074 print the stop as a figure and go
  on. The slew repair stopped at once, on ``_2013_``; the setup and hold
  repairs ran and changed 12 cells. 1,560 of 12,886 own cells changed
  (1,044 added, 516 resized, 516 moved, 1 removed) against 3,221, no
  clocked cell changed, no overflow. The 2,091 changed nets routed to 0
  faults in 40.9 minutes on six threads.

The routed checks (``revb_check``) on that result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Revision A signed off
     - Limit
   * - Network inputs, setup slow (ps)
     - -32.7
     - -29.5
     - 0
   * - Network outputs, setup slow (ps)
     - -99.8
     - -63.2
     - 0
   * - Memory inputs / outputs, setup slow (ps)
     - +113.1 / +79.1
     - +75.6 / +121.3
     - 0
   * - Hold, fast, worst port group (ps)
     - +10.8
     - +29.3
     - 0
   * - Largest register clock arrival change (ps)
     - 16.5
     - 5.9
     - 5
   * - Bus wire on M6
     - 87.3%
     - 72.3% (388 nets on M6, 128 on M4)
     - the plan's M6
   * - Ports with under 80% of their chain on its layer
     - not judged per port
     - 10 of 516
     - 0
   * - Slew pins over 320 ps
     - 69
     - 24, all at repeater and port buffer inputs
     - 0

With the first repeater beside the hub, each of the other two drives
235 um of wire: 197.5 ps and 153.9 ps on the worst output, with up to 405 ps
of slew at its far end. The inputs keep three stages of about 90 ps on
157 um each, and the budget leaves them 226 ps from the port to the hub
pin, so three repeaters on M6 fall about 30 ps short there as the hub's
pins stand. The largest clock shift is now at ``u_descriptors`` registers
by the arm's north edge (5.89 ps), and 22 registers move by more than
5 ps.

870a83f placed an output's first repeater 100 um from the hub and kept the
bus five pitches from clock wires on its own layer and two across. Its run
(08:30 to 09:14) routed the changed nets to 0 faults in 35.3 minutes, with
367 nets on M6 and 149 on M4 (a net moved up to 11.5 um off its hub pin's
track), and no slew pin. It was worse at the outputs and no better on the
clock:

- Network outputs -109.7 ps: the hub drove 32.8 fF at 566 ps, and its
  slow edge (162 ps) made the first repeater's stage 109.8 ps, while the
  two 185 um stages took 126.6 and 127.6 ps. Network inputs -32.0 ps.
- Largest register clock arrival change 5.82 ps (5.89 before), 11 ports
  with under 80% of their chain on its layer.

So af384ab reverts 870a83f, and the ECO's script is again 84ff360's. The
output path needs about 60 ps more than the best placement gives, and the
input path about 30 ps. Within the plan's three repeaters on M6 the hub's
network pins (476 ps from its clock pin into a light load, 23.7 ps of
setup behind 162 ps of slew) leave too little of the 480 ps port budget
for 470 um of wire. The next step lies in the budget's split between the
hub and the top or in the repeater count, which the plan, not the
requirements, sets at three. The clock shift comes from the bus's
coupling to the clock wires along the arm's north edge and does not yield
to a wider keep-off. The top's revision B has no final database, views or
sign-off run.

CI
==

- ci-34 at 7817afd and ci-35 at d09a6a0, ``bash .ci/run`` on fresh clones
  with an empty HOME: 24 of 24 steps passed each, in 10 and 9 minutes.
- ci-36 at 8f7c66f, the same: 24 of 24 steps passed.
