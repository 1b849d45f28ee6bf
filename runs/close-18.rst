=====================================================================
close-18: the top rebuilt on port budgets read as sign-off reads them
=====================================================================

The build of close-17 continues on the same machine, at 0fb74cd (the
partitions' inputs are those of a551245, and the top's those of 277bae5
but for comments). Every figure below comes from this build's databases,
from the project's checks and from sign-off's runs.

The hub's repair after routing
==============================

close-17 stopped the hub's repair in its second routing attempt. Its
patched design, its list of changed nets (270, with the nets of the two
pins without access point that the first two attempts met) and its global
routes were still in the build folder. A scratch makefile that includes
the project's Makefile ran the rest of the repair recipe from the third
attempt, as the recipe runs it (``eco_route.tcl`` on six threads, then
``eco_check.tcl`` and the extraction), and ``make`` then ran the hub's
final stage, sign-off's extraction and its views.

- Routing of the changed nets, third attempt (05:36 to 07:20): 0 faults,
  270 nets (passes from 0: 2,762 faults after the first, then 479, then
  down to 1 and 0 in the seventh).
- Routed and extracted (the flow's extraction): setup +39.0 ps, hold
  +23.0 ps slow and +7.5 ps fast, no slew or capacitance pin.
- Final report: 30,044 cells, utilization 48.3%, SLVT 18.5%, setup
  +39.7 ps, hold +7.5 ps (fast); register clock at the slow corner 246.9
  to 301.7 ps (spread 54.8 ps), 3,263 port registers within 34.8 ps of
  the mean. doc/figures/srf_hub_route.png is this hub.
- Views written one corner a session on sign-off's extraction (07:35).

Sign-off of the partitions
==========================

- signoff-39, ``signoff run signoff/srf_bank.toml -j 4 --record`` on
  close-17's bank (05:37 to 06:05): **``SIGNOFF PASS srf_bank``**, 28
  checks pass, setup +26.0 ps, hold +9.7 ps, as signoff-38.
- signoff-40, ``signoff run signoff/srf_hub.toml -j 3 --record`` on the
  hub above (07:35 to 08:23, beside the top's back end):
  **``SIGNOFF PASS srf_hub``**, 27 checks pass, setup +42.3 ps, hold
  +9.6 ps (signoff-29 on close-14's hub: +42.9 ps, +7.3 ps).

The top to its global route
===========================

The top's synthesis ran again at 05:36 (``make top-synth``, under a
minute), since a comment in constraints/srf.sdc had changed after its
last run. ``make top-route`` then ran from the top's floorplan (07:36),
on the partitions' views above, four threads to global routing:

- Clock tree: setup +15.1 ps, hold +2.4 ps (fast); 12,394 cells,
  utilization 53.7%, SLVT 9.2%.
- Global route (ended 08:01): setup +8.9 ps, hold +9.8 ps (fast), 12,515
  cells; banks from their target at the slow corner: bank 0 +28.2 ps,
  bank 1 +44.6 ps, bank 2 +21.6 ps, bank 3 +6.6 ps, hub +21.2 ps (before
  the repair's feed balance); spread over all levels 119.5 ps slow and
  71.7 ps fast.

Port budgets on the top's clock tree database
=============================================

- port-reference-2, ``make checks-port-reference`` on the top's
  4_cts.odb (07:54 to 07:56): ``PORT_REFERENCE PASS``, 1,459 input
  arrivals (1,460 on early paths) and 1,374 outputs, largest difference
  0.00 ps at the binding corners (late paths at slow, early paths at
  fast); off them up to 0.05 ps (slow, early) and 1.22 ps (fast, late),
  printed only.
- port-reference-faults-2, ``make faults-port-reference`` on the same
  database: fails as it must. ``at_mean_arrival`` over both corners
  reads the late budgets at the slow corner 0.90 ps off (``cl0_rd_ready[0]``
  and ``net_out_data[140]``) and the early budgets at the fast corner
  0.60 ps off (inputs ``cl0_rd_ready[0]``, outputs ``net_out_data[214]``),
  the inputs' early arrivals 0.60 ps earlier than a fast session alone
  reads them, which is the pessimistic side for hold at the partitions'
  inputs.

On this build the register that ``at_mean_arrival`` takes over both
corners lies within 0.6 ps of the fast corner's own at the hold budgets,
against 29.3 ps at the slow corner on close-16's top. The two-corner
reference alone could not have made a 6.7 ps hold miss on a tree like
this one; how far it moved on the clean-1 build stays unmeasured. The
repair below shows another cause on this build, on the same path.

The top's first repair after routing
====================================

``make top-route`` went on from the global route at 0fb74cd: detailed
route 0 faults in 43.6 minutes on twelve threads (6,139 faults after the
first pass), then the repair after routing.

- Feed balance on the extracted parasitics (pad stage 20.1 ps slow and
  13.2 ps fast): bank 3 sat -31.3 ps slow from its target and took 2 pad
  stages, bank 1 (+26.9 ps) and the hub (+38.1 ps) gave up 1 and 2, banks
  0 and 2 (+2.0 and -4.1 ps) kept theirs.
- Before the repair (the routed database as extracted): setup -9.1 ps,
  hold -30.8 ps slow and -25.6 ps fast, 329 slew pins.
- The repair: 382 cells added, 1 resized, 3 removed, 763 nets to route
  again; estimate setup +32.8 ps, hold +22.9 ps slow and **-0.4 ps** fast.
  The first hold round found 158 endpoints and ended at -0.352 ps on
  ``u_bank3/cl_wr_data[83]``, adding buffers elsewhere for 90 more
  iterations; the second found 4 endpoints and inserted nothing
  (RSZ-0064, unable to repair all hold checks within margin).

The path is the one of clean-1's sign-off miss: ``cl3_wr_data[83]``,
the input buffer ``input594`` (``BUFx2_ASAP7_75t_L``, 10.8 ps), bank 3's
``cl_wr_data[83]``. At the fast corner its data arrives at 309.0 ps;
bank 3's clock pin at 158.0 ps, the uncertainty of 8.0 ps and the bank
view's hold time of 143.3 ps require 309.3 ps. A scratch timing of the
patched design (its changed nets without parasitics) read that pin at
80.6 ps of setup at the slow corner and -0.6 ps of hold.

The hold repair takes one hold buffer for the whole run, by delay per
area: HB4xp67, 165 ps at the slow corner. It inserts it only where the
path's setup slack over the setup margin (25 ps here) exceeds the
buffer's delay. With 80.6 ps of setup the path can take about 55 ps of
delay at the slow corner, and the repair had no buffer that short. The
miss does not come from the port budgets (port-reference-2): the banks
are clocked 25 ps (slow) and 17.5 ps (fast) after the top's registers to
close their inputs' setup, which costs their inputs' hold, and on this
bit the hold check binds while its setup has room. Why bit 83 is the
tightest was not traced: the bank's fast view gives the ``cl_wr_data``
pins hold times that lie close together (a rough reading of its tables
puts bit 83 among the six largest, 141 to 146 ps).

That first repair's routing was stopped by hand at 09:08, twelve minutes
into its first pass, once the mend below had been tried.

The mend (6462d4e)
==================

``eco_repair.tcl``: while an endpoint misses the hold margin after the
repair's two hold rounds, bar the longest hold buffer still allowed and
repair hold again (HB4xp67, then HB3xp67, HB2xp67 and HB1xp67; once all
are barred, the plain buffers but BUFx2 remain). The summary line
``eco_hold_rounds_shorter_buffers`` counts the rounds.

hold-rounds-1, the repair alone with the mended script in scratch
folders, on copies of each level's unrepaired route and the extraction
that its repair read:

- top: the third round (HB4xp67, HB3xp67 and HB2xp67 barred) took
  HB1xp67, 3 buffers, and every endpoint met 10.0 ps of hold at the fast
  corner (``u_bank2/cl_wr_data[86]`` the worst); setup +32.8 ps; 386
  cells added, 771 nets to route again;
- bank and hub: their two rounds leave no endpoint under the margin, so
  no further round runs, and the repair writes the same patched design,
  guides, global routes and database as their builds hold, byte for byte
  (the hub's net list lacks only the two nets that its routing attempts
  added).

Since the partitions' repair gives the same result with the mended
script, their stamps were taken again without running their repair:
``make build/srf_bank/eco.sha build/srf_hub/eco.sha``, then each
partition's ``eco.done``, ``final.done``, ``rc.done`` and ``views.done``
touched in that order. ``make top-route`` then ran the top's repair alone
(its own stamp changed with the script).

The top's repair with the mended script
=======================================

``make top-route`` at 6462d4e (09:13), from the top's unrepaired route:

- The repair: the same feed balance as the first (bank 3 +2 pad stages,
  bank 1 -1, the hub -2); the first two hold rounds as before, then three
  rounds with shorter hold buffers, the third taking HB1xp67 (3 buffers);
  386 cells added, 1 resized, 3 removed, 771 nets to route again;
  estimate setup +32.8 ps, hold +22.9 ps slow and +10.0 ps fast.
- Routing of the changed nets: 0 faults at the first attempt, 51.1
  minutes (6,760 faults after the first pass, then 953 during the second,
  12 in the sixth, 0 in the seventh).
- Routed and extracted (the flow's extraction): setup +24.4 ps, hold
  +23.3 ps slow and **-0.4 ps fast**, no slew or capacitance pin, the
  summary's violation count 2 (the fast hold, in both modes). The worst
  hold path is now ``cl3_wr_data[66]``, through ``input575``
  (``BUFx2_ASAP7_75t_L``, 10.9 ps), into bank 3's ``cl_wr_data[66]``:
  arrival 309.7 ps, required 310.1 ps (bank 3's clock pin at 169.5 ps,
  uncertainty 8.0 ps, the view's hold time 132.6 ps).

Why the routed top misses where the repair's estimate met 10 ps: the
repair times bank 3's two new pad stages about 12 ps faster than they
come out once routed. Bank 3's clock pin arrival at the slow corner
(the repair's clock reports): 202.5 ps before the feed balance, 232.9 ps
in the repair's estimate (+30.4 ps), 245.5 ps routed and extracted
(+43.0 ps, against the 40.2 ps that the balance expected from its
measured stage of 20.1 ps). At the fast corner the repair's path reports
put the pin at 158.0 ps, the routed one at 169.5 ps. Every input of
bank 3 so lost about 11.5 ps of hold at the fast corner between the
repair and the routed result, which the 10 ps margin does not cover.
A scratch timing of the mended repair's patched design (hold-rounds-1's
top), read as the repair reads it, shows where: the feed net from bank
3's last line buffer, ``clknet_clkbuf_u_bank3_line_3``, keeps its name
when the first new pad stage takes its load, and the extraction that the
repair read names the old load pin (``clkbuf_u_bank3``). OpenSTA drops the
net's wire for it (STA-1651, ``clkbuf_u_bank3 not connected to net
clknet_clkbuf_u_bank3_line_3``), so the repair times the line's long wire
without its resistance: the first pad stage, with the line's wire
before it, reads 13.8 ps at the fast corner in the repair and 23.9 ps in
sign-off (the line buffer's load about 8.1 fF in both), and the pin
158.1 ps against 165.9 ps. Not mended here; a mend would give the changed feed nets
parasitics from their routes before the repair times them.

- Final report (10:36): 12,898 cells, utilization 53.7%, SLVT 8.9%,
  setup +10.6 ps, hold +32.2 ps slow and +8.6 ps fast; register clock at
  the slow corner 451.4 to 507.2 ps (mean 473.9 ps, spread 55.8 ps), 321
  port registers within 33.2 ps of the mean. The final report reads
  9.0 ps better hold at the fast corner than the repair's routed check of
  the same design; why was not traced. doc/figures/srf_route.png is this
  top.

Sign-off's timing checks on that top
====================================

slack-srf-1, ``signoff run signoff/srf.toml -j 12 --only slack --out
build/signoff/srf_slack`` (10:36 to 10:38; a partial run, not a
sign-off): setup +39.7 ps; **hold -1.9 ps at the fast corner** in both
modes, ``cl3_wr_data[66]`` to ``u_bank3/cl_wr_data[66]``, 3 of 7,332
endpoints (9,486 in the shift mode), 3.3 ps in all; the other two are
``cl3_wr_data[88]`` (-1.3 ps) and ``cl3_wr_data[105]`` (-0.1 ps). On
the worst path sign-off puts bank 3's clock pin at 165.9 ps, the first
added pad stage taking 23.9 ps on the line's wire and the second
13.6 ps; the data arrives at 304.6 ps and is required at 306.5 ps.

So the top built at 6462d4e misses by 1.9 ps where clean-1 missed by
6.7 ps, on the same bank's inputs. The full sign-off run was not made on
it. The remaining cause is the repair's timing of the feed balance's new
pad stages (above); its mend and another build of the top's repair are
left for a later record.
