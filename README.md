# Duqm-SRF

Duqm-SRF is the stream register file of an image stream processor. It holds
64 KiB in four banks of 512 rows of 256 bits, one bank for each of four SIMD
compute clusters, and moves data only as streams, strictly in order. One grant
per cycle reads or writes a row in all four banks in lockstep for one of seven
stream-buffer slots: four cluster streams with 32-bit word ports, two memory
channels and one network channel of 256 bits each, the channels credit-based.
The design runs at 937.5 MHz in ASAP7 and is built as a hierarchy: the bank
partition `srf_bank` (four 256x128 SRAMs, placed four times), the hub partition
`srf_hub` (the three channel units) and the top `srf` (grant arbiter, stream
descriptors, AXI4-Lite registers and the hub-to-bank pipeline registers).

![Placed top level](doc/figures/srf_place.png)

The placed top (run place-2): the hub in the foot at the west end, the four
banks along the arm, and the top's own cells in the spine above them. Red bars
are the port zones. The routed levels are drawn in doc/figures/srf_route.png
(run close-18, the top at 6462d4e, with the partitions merged), doc/figures/srf_bank_route.png
(close-17) and doc/figures/srf_hub_route.png (close-18), each after the
repair: macros, pins and wiring on M4 and above.

## Status

The RTL, testbench, models and constraints are complete at full size, and
the RTL is frozen, with two changes since the freeze, each called for by a
report or by the specification (runs/rtl-freeze). Every level has been taken
once through placement, clock tree, routing and GDS and judged by a full
`signoff` run in both modes (signoff-1, signoff-2). In the closure pass the
partitions' outlines follow from the utilization targets (bank 101 x 185 um,
hub 63.6 x 165 um), the hub's `mem0` inbound FIFO is gone, and both
partitions' detailed routes converge to no fault (hub close-2, bank close-3,
after a seam between the SRAMs of each column). Both partitions are repaired
after routing. The hub's `signoff run --record` (signoff-4) passes 24 checks
and stays open on routing and drc, whose faults lie where the repair's
routing step met wires that it held as special wires, and on the clock slew
of two register pins. The top waits for the routed partitions; its flow now
has the same repair stage after routing, and its grant registers sit at the
banks' grant pins. Both partitions ran again from synthesis with the mended
scan reorder and the hub's tighter clock leaves, and both routes converged to
no fault, but those databases were lost with their machine before the repair
ended (close-4). In their next run (close-5, 8fb5798) both routes converged
again, and the repair's routing step, which held the unchanged wires as
special wires, left 37 to 48 faults. In close-6 both partitions ran from
synthesis again, and the repair now routes its changed nets in the whole
design with every other wire a normal net. In close-7 (63803e2) both
partitions ran again from their clock tree, whose stage now moves registers
far from their leaf buffer to a near leaf of their tree or a twin leaf
buffer, feeds the bank's SRAM clock buffers nearer the registers' mean,
and feeds the bank's late register-tree leaves from above their branch.
Both routes and repairs ended at 0 faults; the repair's second pass stops
with RSZ-0074 on both, so its first pass was taken by hand. The bank's
`signoff run --record` (signoff-7) passes routing, drc, lvs, equiv, rtl,
gatesim, power and ir for the first time and misses two checks by a
little: setup -3.1 ps on one endpoint and clock slew 60.41 ps against 60 ps
on one register clock pin. The hub's (signoff-8) misses only its clock
slew (71.92 ps on 15 pins of one leaf that the leaf step grew to 35 pins).
In close-8 (1833506, repair at f74166b and bd883db) both partitions ran
again from their clock tree, the hub's with its leaves split at 30 registers,
and the repair after routing now gives register clock pins over 56 ps at
the slow corner a twin of their leaf buffer and repairs setup to 25 ps over
the limit. **The hub is signed off: `signoff run --record` printed
`SIGNOFF PASS srf_hub` (signoff-11, 27 checks), setup +26.6 ps, hold
+8.0 ps, clock slew 44.8 ps.** The bank's clock slew passes now (49.4 ps)
and it missed only setup, by 5.2 ps on the same endpoint as before, behind
two weak wire buffers of the repair (signoff-9). With the repair's slew
step kept off `BUFx2` (6546d3b) that endpoint meets timing, and one grant
path endpoint misses by 28.0 ps instead (signoff-12, `SIGNOFF OPEN`, 27
checks pass). The top ran only in a scratch folder on
close-7's views: its clock tree stage no longer repairs setup from
`scan_en` (f2c71e3), and it routes globally without overflow (close-8).
In close-9 the top ran from its floorplan to GDS on close-8's partitions:
its detailed route converged to 0 faults, and its repair after routing
now first balances the partitions' clock feeds on the extracted
parasitics (0ea9c46; the partitions sat from -38.5 to +29.9 ps from the
top's mean once routed). Its `signoff run --record` (signoff-13) passes
routing, drc, lvs, equiv and macros for the first time and setup at
+16.3 ps; it stays open on hold (-5.7 ps on 4 `cmd_valid`/`cmd_data`
endpoints), on the slew of three `scan_out` ports (388.6 ps) and on
levels. **The hub was built again by `make` at 32c3ce3 with no hand step
and signed off: `SIGNOFF PASS srf_hub` (signoff-14), setup +27.8 ps, hold
+7.3 ps.** The bank's -28.0 ps came from a 177 ps hold buffer that the
repair's hold step put on the grant path; holding that step to the setup
margin (f9badb8) removes it, and the routed result then misses by 31.0 ps
(flow extraction) on another grant path endpoint, behind one slew-repair
net that the repair's estimate times 76 ps early (close-9).
In close-10 the repair's second pass runs: the database that it starts
from, read back from the routing session's DEF, had lost its global
routes' vias, the pins' access points and the routing layer range, which
stopped it with RSZ-0074 (a458df3). The repair also reads the constraints
again on the extracted parasitics, as sign-off does, since the port
budgets count from the register at the registers' mean clock arrival and
the top's repair had timed its command port's hold 11 ps too kindly
(6500eb8); and the top's scan outputs keep their port buffers (c39ed11).
**The hub was repaired again by `make` with these scripts and signed off:
`SIGNOFF PASS srf_hub` (signoff-15), setup +42.9 ps, hold +7.3 ps.** The
bank, repaired again by `make` in two passes, passes slack in sign-off for
the first time (signoff-16: setup +8.7 ps on the grant path, where the
flow's extraction reads -42.5 ps; hold +8.6 ps), and fails on grid and ir:
the second pass's database, read from DEF, had lost the supply connection
rules too, and its new fill and cells had no supplies. The extraction now
restores them, and the stage runs one pass, since the second repairs on
placement estimates that replace every net's extraction (c63f2ea).
**The bank, repaired again by `make` at c63f2ea in one pass, is signed
off: `SIGNOFF PASS srf_bank` (signoff-17), setup +2.1 ps, hold +8.5 ps.**
In close-11 the build folder started empty and `make` built both
partitions from synthesis at a47d40a with no hand step: the bank's figures
equal close-10's at every step, and the hub's routing needed one attempt
more. **Both are signed off again: `SIGNOFF PASS srf_bank` (signoff-18),
setup +2.1 ps, hold +8.5 ps; `SIGNOFF PASS srf_hub` (signoff-22), setup
+43.0 ps, hold +7.3 ps.** Their revision B is revision A's layout: the
hub meets the revision B memory budgets unchanged (setup +43.0 ps under
them), as the plan intends, and the clock comparison finds every one of
11,690 registers at its revision A arrival (clock-revb-2). Sign-off's
frozen check refuses to compare an unchanged layout with itself, so both
revision B runs end `SIGNOFF OPEN` on frozen and goals, each a 'tool:' row
in signoff/pending, with `make revb-same` standing in (signoff-21,
signoff-24). The top's placement stopped on its scan outputs, which
timing-driven placement leaves driven by tie cells; 48fde19 gives each a
port buffer. Its global route then overflowed by one track in one grid
column of the corridor east of the hub, where an M5 strap pair's via
stacks take horizontal tracks at every row; 3a84c3b removes those stacks
in the crossing's rows, and the top then routed globally without overflow
and in detail to 0 faults; its repair's estimate reads setup +8.8 ps, hold
+10.2 ps and no slew pin, and its routing was stopped by hand before its
end (close-11). In close-12 `make` took the top on from that route
through its repair (one pass, routed to 0 faults in 40 minutes), final
report and views at 3ef22d1. **The top is signed off: `SIGNOFF PASS srf`
(signoff-28, 29 checks), setup +14.3 ps, hold +5.6 ps, clock slew
46.5 ps, IR drop 0.83%, on the partitions of signoff-18 and signoff-22.**
So every level of revision A is signed off with `--record`; only a
`SIGNOFF PASS` from the `signoff` command counts as sign-off. The
project's own checks on these databases meet the clock targets through
the hierarchy (core_clk 584.3 ps, ctl_clk 571.4 ps, skew 85.2 ps) and the
IR split (1.24% on VDD), and miss the plan's per-level clock shares and
the functional mode's flat timing (close-12).

**signoff-28 (the top) predates three mends of close-13, so the top is
not signed off on the present constraints and views; both partitions are
signed off again on them.** The levels' Liberty views carried none of the
partitions' derates on their setup and hold arcs (`write_timing_model`
leaves them out), so the top's sign-off timed every partition input about
17 ps (slow) and 11 ps (fast) too kindly, which is where the flat run
misses; the views now carry the level's OCV as tables over the clock-pin
and input transitions (99273e5, checked against flat timing in CI). The
SRAM's hold check is now derated by 10% as its setup check is (0902887),
and the top's shift mode times `scan_en` to every scan flop, clock gate
and partition (99273e5). In close-13 both partitions ran again from
synthesis; the bank's repair after routing stopped at its own guard on a
clock leaf net whose wire the slew repair had deleted. The repair now
holds the routed clock wires off their nets through the repairs and puts
them back (41772a2); on the hub this changes nothing (its repair writes a
byte-identical patched design). In close-14 the bank was repaired and
routed (extracted setup -46.2 ps on the flow's extraction), and missed
sign-off by 11.3 ps on seven clock gate enables from `cl_wr_valid[2]`
(signoff-31); its final stage now swaps the cells of its failing paths to
SLVT cells of the same size, with no wire changed (2595f32, 156 cells).
**`SIGNOFF PASS srf_bank` (signoff-32), setup +18.3 ps, hold +10.0 ps;
`SIGNOFF PASS srf_hub` (signoff-29), setup +42.9 ps, hold +7.3 ps, both
with the SRAM's hold derate and in both modes.** At its global route on
their views the top missed setup by 43.1 ps on every bank's `cl_wr_data`
inputs, which run inside the bank through its hold buffers into its slice
entries (top-grt-4, close-16). Two causes were found (close-15). The views
came from the flow's extraction, which reads the bank slower than
sign-off's; they now come from sign-off's own extraction (`signoff run
--only parasitics`), as does the flat run (834e2db), which gave the banks'
inputs 9.7 ps. And the top's clock paths to a partition and to its own
registers part at the clock pin, so the 5% OCV takes both whole paths on
every interface, while the partitions' port budgets hold no allowance for
it; the banks are now clocked 25 ps (slow) after the top's registers, whose
margin their outputs and input hold have (834e2db). **The top was then
routed, repaired and finished by `make` at 834e2db and signed off:
`SIGNOFF PASS srf` (signoff-35, 29 checks), setup +25.5 ps, hold +4.8 ps,
both modes.** The flat run of all three levels on sign-off's extraction
passes in both modes (checks-close-15, checks-close-16). The project's
clock check through the hierarchy first read the slow corner over its
limits (insertion 605.3 ps, skew 113.6 ps, checks-close-15). It counted a
virtual driver twice: each partition was measured with its constraints'
driving cell on its clock port, on top of the top's real feed buffer up to
the pin (22 ps late on the bank), and on the flow's extraction. It now
measures a partition from its clock pin with a bounded pin transition,
which the top's reading checks, on sign-off's extraction (close-16). **The
clock targets through the hierarchy are met: core_clk insertion 576.0 ps
(limit 595) and skew 92.3 ps (limit 100) at the slow corner, 390.6 ps and
79.6 ps at the fast corner; ctl_clk 542.5 ps** (checks-close-16). The flat
run, which times all levels in one session, reads the same figures within
2 ps (checks-close-16). So revision A's timing and its clock targets
through the hierarchy are met at every level; the plan's shares inside the
levels are not. Those layouts were built with 834e2db's scripts (the
top's own views with 2acb187's) and are gone with their machine.

**`make signoff` from a clean checkout of a551245, every level built from
synthesis, fails the top's hold at the fast corner: -6.7 ps from
`cl3_wr_data[83]` into bank 3, 3 endpoints, in both modes (clean-1),
where the build of signoff-35 read +4.8 ps. It is not closed.** Two
mends are in, and a third cause is found and open:
- The flow's stages from the clock tree on load both corners in one
  session, and `at_mean_arrival` then counted every port budget from one
  register for both corners, 29.3 ps off sign-off's at the slow corner on
  close-16's top. The top's constraints now give each budget, at the
  corner where it binds, the reference that a session of that corner
  alone takes (277bae5, close-17). On the rebuilt top's clock tree
  database `make checks-port-reference` passes at 0.00 ps, where the old
  choice is 0.90 ps off at the slow corner and 0.60 ps at the fast
  (port-reference-2, port-reference-faults-2, close-18): on this build
  the old choice was close to sign-off's.
- The repair after routing inserts its one hold buffer (HB4xp67, 165 ps
  at the slow corner) only where setup has that much room over its
  margin. On the rebuilt top it left -0.4 ps of hold on
  `cl3_wr_data[83]` into bank 3, whose setup had 80.6 ps. The repair now
  bars the longest hold buffer in turn while an endpoint misses the hold
  margin (6462d4e): on the top its third such round took HB1xp67 and met
  10.0 ps everywhere in its estimate; on the bank and the hub it does
  nothing and their patched designs are the same byte for byte
  (hold-rounds-1, close-18).
- Open: the repair times the pad stages that its feed balance adds to a
  partition's clock about 12 ps faster than they come out once routed,
  since the feed net keeps its name and its extraction names the old load
  pin, so the timer drops that wire's resistance (STA-1651)
  (bank 3's pin +30.4 ps in the repair's estimate, +43.0 ps routed, at the
  slow corner; 11.5 ps at the fast corner). On the top built at 6462d4e
  every input of bank 3 lost that much hold after the repair, and the
  routed top reads -0.4 ps of hold at the fast corner on the flow's
  extraction (`cl3_wr_data[66]` into bank 3; close-18). Sign-off's timing
  checks alone on that top read **hold -1.9 ps at the fast corner**,
  `cl3_wr_data[66]` into bank 3, 3 of 7,332 endpoints, 3.3 ps in all, in
  both modes, and setup +39.7 ps (slack-srf-1, `--only slack`, not a
  sign-off). The full sign-off run was not made on it. Not mended.

On this machine both partitions were rebuilt from synthesis at a551245's
inputs (close-17, close-18) and pass sign-off again: bank setup +26.0 ps,
hold +9.7 ps (signoff-39), hub +42.3 ps and +9.6 ps (signoff-40). The
miss stays listed in signoff/pending with its figures.

Each figure below names its run and the commit that the run was made on;
runs/ holds a record of each. Setup is at the slow corner and hold at the
fast corner, with 5% OCV and the specification's uncertainty.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock | 937.5 MHz (1,066.7 ps) | flow's final report with scan_en held low: hub setup +39.7 ps, hold +7.5 ps; bank -17.4 ps and +9.1 ps (the flow's extraction; sign-off reads the bank at +26.0 ps); top +10.6 ps and +8.6 ps (sign-off reads the top's setup at +39.7 ps and its hold at -1.9 ps, slack-srf-1) | close-17 (bank), close-18 (hub; top at 6462d4e), all a551245's partition inputs |
| Sign-off slack | none negative | hub setup +42.3 ps, hold +9.6 ps (`SIGNOFF PASS`); bank setup +26.0 ps, hold +9.7 ps (`SIGNOFF PASS`); the top's earlier build setup +25.5 ps, hold +4.8 ps (`SIGNOFF PASS`, both modes, on the partitions' views with their OCV, from sign-off's extraction); a clean build of a551245: top hold -6.7 ps at the fast corner, `cl3_wr_data[83]` into bank 3, both modes (missed, listed in signoff/pending); the top rebuilt at 6462d4e on this machine: hold -1.9 ps at the fast corner, `cl3_wr_data[66]` into bank 3, 3 endpoints, both modes, setup +39.7 ps (sign-off's timing checks alone; missed) | signoff-39 (bank), signoff-40 (hub), both a551245's partition inputs built from synthesis in close-17 and close-18; signoff-35 (top, 834e2db's scripts, built in close-15); clean-1 (a551245, close-17); slack-srf-1 (6462d4e, close-18) |
| Sign-off slack, revision B (memory channels at 555 ps) | none negative | hub setup +42.9 ps, hold +7.3 ps; bank +18.3 ps and +10.0 ps, each on revision A's layout unchanged (`SIGNOFF OPEN`: frozen and goals, 'tool:' rows, the same again with signoff 1.6d in signoff-36 and signoff-37); top not signed off: its routed ECO meets the memory ports (+75.6 ps in, +121.3 ps out) and misses the network ports (-29.5 ps in, -63.2 ps out) in the ECO's own routed check | signoff-33 (bank), signoff-34 (hub), both 834e2db; signoff-36, signoff-37 (45f5491); close-12 (top, 84ff360, on the top of signoff-28) |
| Clock arrival, revision B against A | within 5 ps at every register | 0.0 ps on all 11,690 partition registers at the slow and fast corners (own script); the top's registers up to 5.9 ps (22 over 5 ps) in the ECO's routed check, from the bus's coupling to clock wires along the arm's north edge | clock-revb-2 (6c91163), close-12 (84ff360) |
| Clock slew at a register | 60 ps at the typical corner | hub 47.1 ps, bank 44.3 ps, top 25.1 ps (all pass) | signoff-29, signoff-32, signoff-35 |
| Flat timing, all levels' final netlists on sign-off's extraction | none negative | functional mode: setup +7.6 ps slow (`cl2_wr_data[88]` into bank 2), hold +2.8 ps fast (the hub's lane registers into the top's lane pipe); shift mode passes (setup +5,394.6 ps slow, hold +2.8 ps fast), `scan_en` starting timed setup and hold paths; the same figures in both runs | checks-close-15 (834e2db), checks-close-16 (604514c), both on the databases of signoff-29, -32 and -35 |
| Routing faults | none | routes and the repair's routing converged to 0 at every level; by sign-off's checker 0 at every level, and routing, drc and lvs pass at every level | close-13, close-14, close-15, signoff-29, signoff-32, signoff-35 |
| Cells as placed (estimate) | bank 20,000, hub 19,000, top 12,000 own | bank 22,355, hub 27,267 without the `mem0` FIFO (43% over, see the plan's Sizing section), standard cells other than taps and fill; top 11,024 | close-1 (bdeb4a5), place-2 (69fede5) |
| Stream-buffer depth | 2 or 3 | 2 | place-1 (72fa358) |
| Outline | bank at most 18,700 um2, hub at most 13,350 um2 | bank 101 x 185 um (18,685 um2), hub 63.6 x 165 um (10,494 um2) | close-1 (bdeb4a5; hub aead9ab) |
| Utilization (cells, taps and macros over the core) | bank 52%, hub 50% (band of a point under) | routed and repaired, final report: hub 48.3% (under its band), bank 52.0% | close-11 |
| SLVT share | at most 25% of cells | routed: bank 10.26%, hub 18.55%, top 9.02%, whole 11.86% (own script) | checks-close-15 (834e2db), checks-close-16 (4ed16d7, the same figures) |
| Insertion delay inside a partition | at most 280 ps | own script, latest arrival from the clock pin at the slow corner: bank 334.9 ps, hub 287.4 ps (both over; fast 224.4 ps and 195.1 ps) | checks-close-16 (the databases of signoff-29, -32 and -35) |
| Skew inside a level | at most 40 ps | own script at the slow corner: bank 67.2 ps, hub 53.2 ps, the top's own 54.6 ps (over; bank 49.8 ps and hub 48.1 ps fast, the top's 35.6 ps) | checks-close-16 |
| Port registers from the top's mean | within 30 ps | top's own registers, final report: +34.9 ps slow, +25.4 ps fast; own script through the routed hierarchy: worst 71.4 ps slow and 54.3 ps fast over 227 port registers, with the banks clocked 25 ps after the top's mean (over) | close-15, checks-close-16 |
| Insertion delay, skew over all levels | 595 ps core, 714 ps control, 100 ps | own script through the routed hierarchy, slow / fast: core_clk latest 576.0 / 390.6 ps, ctl_clk 542.5 / 352.5 ps, skew 92.3 / 79.6 ps (met); partition pins 231.3 to 243.7 ps slow (share 280); the flat run reads core_clk within 2 ps of these | checks-close-16 |
| Revision B network bus on the signed-off revision A | routable on the spine, at most 3 repeaters a net | no overflow, 3 BUFx12f a net, routed to 0 faults in 40.9 minutes; 388 nets on M6 and 128 on M4, kept off the clock wires (72.3% of the wire on M6); 1,560 of 12,886 top cells changed against 3,221; 24 slew pins on the two 235 um segments of each output | close-12 (revb-eco-2, 84ff360) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | srf 27 / 18, srf_hub 28 / 16, srf_bank 30 / 20 | mutants-2 (4314a73) |
| Cluster stall cycles after the first row | 0 | 0 | bench-3 (4314a73) |
| Memory stall cycles | 0 | 0 | bench-3 (4314a73) |
| Stream bandwidth, 4 cluster streams and one memory stream | 768 bits per cycle | 768 | bench-3 (4314a73) |
| Bank busy share at that load | 75% | 75.16% | bench-3 (4314a73) |
| Scan shift through every chain | every flop on a chain | routed levels: bank 4,329 and hub 7,357 scan flops on 8 chains each; top with both partitions 26,785 on 9 chains in 3,616 shift cycles | checks-close-15 (834e2db), checks-close-16 (4ed16d7, the same figures) |
| Static IR drop | 2% per rail, 1.0% a partition | bank 0.42%, hub 0.18%, each from its M6 pins; top 0.84% from its M7 pins; through the hierarchy 1.244% on VDD and 1.099% on VSS (own IR split) | signoff-32, signoff-29, signoff-35; checks-close-15 (834e2db), checks-close-16 (4ed16d7, the same figures) |
| Routing layers | partitions M1 to M6, top M1 to M7 | set in the flows, held by the routed partitions | route-2 (6e328e3) |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst), interface specification (doc/interface.rst),
  integration notes and the review table (doc/design_review.rst).
- The Murphi models of the credit protocol and the grant pipeline (`make model`).
- The full RTL, the self-checking testbench and its reference model. The RTL
  is frozen at commit e78a2c0 (runs/rtl-freeze): a later change needs a
  reason from a report, a review or a failing test, in its commit message and
  run record. Two such changes followed: the top's RTL chains the
  partitions' scan paths as the flow stitches them (commit 60835fc,
  signoff-2), and the hub's `mem0` channel has no inbound FIFO, which no
  legal traffic reaches (commit c0e1d40, close-1).
- Constraints by mode and clock at every level, and every level placed.
- Mutants and coverage pass at every level, and run in CI.
- Every level routed to GDS, the top with both partitions merged in, and a
  full `signoff run` of every level in both modes on record (signoff-1,
  signoff-2). `make handoff` collects every level's GDS, netlist, SPEF,
  constraints, abstract and Liberty at three corners.
- The project's own checks have run on the routed levels: the scan shift
  through all levels, the four-state reset run on all three final netlists,
  the SLVT share, the clock tree through the hierarchy, the flat timing and
  the IR split (signoff-2). The four-state reset run on the RTL runs in CI.
- The revision B network bus is routable on the revision A floorplan (revb-1).
- The outlines follow from the utilization targets, and the floorplan check
  holds the utilization band on both sides (close-1).
- Each hub inbound FIFO has the depth its worst case needs: none on `mem0`,
  proved formally for one stream and checked to 34 cycles for sequences of
  streams; 8 on `mem1` and `net`, which only the credit rule bounds (close-1,
  review table DR-17 to DR-19).
- The layer RC used before routing is fitted to the routed levels' extracted
  parasitics (`make layer-rc`, close-1).
- The bank routes globally without overflow at the stock M3 reservation, its
  SRAM pairs in a column each (close-1).
- Both partitions' detailed routes converge to no fault: the hub's on six
  threads (close-2), the bank's on ten in 1 h 59 min once its SRAMs have a
  seam (close-3). The repair stage after routing times in the sign-off
  modes, routes only the changed nets and checks the whole spliced design
  with the router's checker; on the hub it cleared 479 slew pins and took
  hold from +2.7 to +10.0 ps with setup unchanged at +37.2 ps, on the bank
  331 slew pins, setup from -38.6 to +10.5 ps and hold from +0.1 to
  +10.0 ps on its estimate, which routing did not hold (close-3). The top's
  flow has the same stage.
- The hub FIFOs' depth parameter is checked at elaboration, in CI (DR-19).
- The scan reorder in the clock tree stage keeps every functional input and
  scan output on its driver, with a check of each and fault cases in CI
  (f5f364b); the hub's electrical and the bank's equiv, rtl and gatesim
  pass on the layouts it made (signoff-7, signoff-8).
- Both partitions' routing, drc and lvs pass sign-off after routing and the
  repair's first pass (signoff-7, signoff-8, signoff-9, signoff-11).
- The hub partition `srf_hub` is signed off: `SIGNOFF PASS srf_hub` with
  `--record` (signoff-29, close-14: built from synthesis by `make` at
  0902887 in close-13, its repair kept at 41772a2, final and views at
  1b7b962; signoff-22 had passed it before close-13's mends).
- The bank partition `srf_bank` is signed off: `SIGNOFF PASS srf_bank` with
  `--record` (signoff-32, close-14: built from synthesis at 0902887 in
  close-13, repaired at 41772a2, with the SLVT swap at 2595f32). Its setup
  margin in sign-off is 18.3 ps, while the flow's own extraction reads the
  same bank at -48.3 ps. The clock slew at its registers passes after the
  leaf split and the repair's clock leaf twins (signoff-18).
- The top `srf` was signed off on close-15's build: `SIGNOFF PASS srf`
  with `--record` (signoff-35, routed, repaired and finished by `make` at
  834e2db), on the partitions of signoff-29 and signoff-32, each named as
  its level's run in the top's configuration, in both modes, with the
  partitions' OCV on their views' check arcs and `scan_en` timed in the
  shift mode. A clean build of a551245 misses its hold (open, below).
- Flat timing of all three levels on sign-off's extraction passes in both
  modes (checks-close-15, checks-close-16), and `make faults-flat-scan-en`
  fails as it must when `scan_en` is held at 1 (again on 7fcb173's flat
  script, close-16).
- The IR split within 2% per rail (own script; figures in the table).
- The clock targets through the hierarchy, insertion at most 595 ps on
  core_clk and 714 ps on ctl_clk and skew at most 100 ps, on the signed-off
  databases (checks-close-16: 576.0 ps, 542.5 ps and 92.3 ps at the slow
  corner), with the partitions measured from their clock pins; the flat
  run reads core_clk within 2 ps of the same figures.

Open, each with its figure in runs/, and the sign-off misses also in signoff/pending:
- The top's hold from a clean build: `make signoff` from a clean checkout
  of a551245 misses hold at the fast corner by 6.7 ps, from
  `cl3_wr_data[83]` into bank 3, in both modes (clean-1). The port budgets'
  reference in the flow's sessions of both corners is mended (277bae5) and
  checked on the top (port-reference-2); the repair's hold rounds with
  shorter hold buffers are in (6462d4e). The top rebuilt on them still
  misses: its repair times the pad stages that its feed balance adds to
  bank 3's clock about 12 ps faster than routed, so bank 3's inputs lose
  about 11.5 ps of hold at the fast corner after the repair (-0.4 ps on the
  flow's extraction; sign-off's timing checks alone read -1.9 ps on
  `cl3_wr_data[66]`, slack-srf-1, close-18). Not mended.
- Sessions of both corners read some RVT cells' fast-corner delays from
  other arcs than a session of the fast corner alone: the platform's fast
  RVT library of simple cells gives XNOR2, XOR2 and HA arc groups that the
  slow one lacks (STA-1111). On the hub one hold path through an
  `XNOR2x2_ASAP7_75t_R` reads 5.67 ps better in the flow's reading than
  in a fast session alone (close-17). The flow's hold repair can so stop
  short on such paths; not mended.
- The repair after routing: its routing step ends at 0 faults at every
  level and sign-off finds none. It now runs one pass (c63f2ea). A second
  pass, which should repair on the first pass's extraction, first stopped
  with RSZ-0074, because its database, read back from the routing
  session's DEF, had lost the global routes' vias, the pins' access points,
  the routing layer range and the supply connection rules (all restored
  since a458df3 and c63f2ea). It then ran to its end only on placement
  estimates, which replace every net's extraction, and on the bank it moved
  the worst endpoint by 2.7 ps and added 5 slew pins (close-10). Some pins
  of nets that the first pass changed still sit in the grid cell next to
  their global routes, where a repair on the extraction stops (RSZ-0074);
  holding those nets let the slew repair through but not the setup repair
  (a trial, close-10). Its routing step can stop on a pin without access
  point (DRT-1231) and then runs again with that net added (twice on the
  hub, once on the bank's second pass and on the top, close-10). Its check
  of the DEF it writes names about 300 faults on unchanged nets alone on
  each partition, which sign-off's checker does not find.
- The hub's routed utilization is 48.3%, under its band of a point under
  50% (close-10).
- Clock budgets below the targets through the hierarchy: the partitions'
  insertion from their clock pins (bank 334.9 ps, hub 287.4 ps) and every
  level's skew (bank 67.2 ps, hub 53.2 ps, the top's own 54.6 ps) are over
  their shares of 280 ps and 40 ps, and port registers lie up to 71.4 ps
  from the top's mean against 30 (checks-close-16). A third structure
  (gate clones, free-register groups, a port trunk; clock-3) met both
  shares in the hub and the skew in the bank, whose insertion stayed
  21.9 ps over as the check then read it; it is not in the flow.
- The hand-off: `make handoff` now takes each level's SPEF from sign-off's
  own extraction, which the views and the sign-off runs read, and checks
  that its three corners' files are equal (`make handoff-faults` shows the
  check failing on an unequal one); no collection has been made, since the
  top's revision B has no final database.
- `make faults-clock` misses: it first reads the bank without its fault,
  which must pass, and the bank fails its own clock shares, so the case
  cannot show the fault (checks-close-16). `make faults-clock-hierarchy`
  shows the same fault failing the targets through the hierarchy (717.2 ps,
  224.4 ps), and `make faults-clock-pin-slew` a pin transition slower than
  the partitions' figures assume.
- Revision B: its sign-off configurations, the clock comparison against
  revision A (`make clock-revb`), the top's ECO stage and final stage, the
  revision folders (`make revb`) and the hand-off of both revisions with
  plain per-corner constraints and a manifest (`make handoff`) exist. Both
  partitions keep revision A's layout in revision B (6c91163): the hub's
  meets the 578 ps memory budgets at its pins unchanged (signoff-23,
  signoff-24), where the hub of signoff-3 had missed them by 20.0 ps on the
  flow's parasitics (handoff-sdc-1). Their clock arrivals equal revision
  A's (clock-revb-2), and the comparison fails on a resized clock buffer of
  the revision A hub (clock-revb-faults-2). Their revision B runs end
  `SIGNOFF OPEN` only because the frozen check refuses a layout equal to
  its start ('tool:' rows; `make revb-same` stands in). The hub's repair
  under the revision B budgets (`make REVB_ECO_srf_hub=hub-revb-eco`) stops
  with RSZ-0074 on a net that revision A's repair changed, the cause of
  the second pass's stop (close-11). The top's ECO runs from the
  signed-off revision A and routes to 0 faults (close-12, 84ff360), but its
  routed check misses the network ports (inputs -29.5 ps, outputs
  -63.2 ps), the clock arrivals (5.9 ps against 5) and the slew limit on
  24 bus pins, and its slew repair stops at once with RSZ-0074 on a net of
  revision A's repair. Three repeaters on M6 give the inputs about 90 ps
  per 157 um stage against 226 ps from the port to the hub pin, so the
  input budget is missed as the hub's pins stand. Moving each output's
  first repeater 100 um from the hub made the outputs worse (-109.7 ps),
  and a wider clock keep-off left the clock shift at 5.8 ps, so that change
  was reverted (af384ab). The top's revision B has no final database, views
  or sign-off run yet, and the hand-off of both revisions and the release
  run have not been made.

## Tools

The project needs these installed tools and calls them by name:
- `signoff`, the machine's sign-off command, which judges every level
  (`signoff run signoff/NAME.toml`). The project writes no copy or wrapper of
  its checks.
- OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) with its
  ASAP7 platform, OpenROAD and Yosys.
- Verilator (testbench), Icarus Verilog (four-state reset simulation) and
  KLayout (layout pictures).
- Rumur, from Debian's packages, for `make model` only.
- SymbiYosys (`sby`) with the Yices and ABC engines, for `make -C model fifo` only.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs `make ci`: the function checks with coverage and mutants of every
level, the four-state reset simulation and its fault case, the flow of both
partitions through placement and of the top through synthesis, the
placed-design and floorplan checks with the floorplan check's fault case, the
clock tree stage's scan reorder on the placed bank with its fault case, the
hub FIFO depth check, the hand-off collection and the revision B
unchanged-level check with their fault cases, and
`signoff run --early` on every level.

Other targets:

| Command | What it does |
|---|---|
| `make bank`, `make hub` | synthesis, floorplan and placement of a partition in build/LEVEL |
| `make top` | the top through placement, on the placed partitions' views for timing and the routed partitions' abstracts for its database |
| `make checks`, `make checks-faults` | the project's own checks, each run whichever fails, and each on its bad input (the clock check's cases `faults-clock`, `faults-clock-pin-slew` and `faults-clock-hierarchy` need the routed levels) |
| `make checks-port-reference`, `make faults-port-reference` | the port budgets of the top's clock tree database read in a session of both corners against sessions of one corner each (`PORT_REFERENCE_LEVEL`, `_STAGE`, `_SDC` choose another), and the same on constraints that take `at_mean_arrival` over both corners |
| `make scan-reorder-faults` | the scan reorder on the placed bank, mended and with its earlier chain end, whose functional moves its check must stop |
| `make handoff-sdc-faults` | the check of the plain hand-off constraints on a routed partition, with a sourced script, a changed and a lost budget and a wrong corner |
| `make bank-route`, `make hub-route` | a partition's clock tree, routing, repair after routing, final report and GDS; the bank's final stage first swaps the LVT and RVT cells of its failing setup paths to SLVT cells of the same size (flow/scripts/vt_swap.tcl) |
| `make layer-rc LAYER_RC_SOURCE='runs and commit'` | fits the layer RC of flow/scripts/layer_rc.tcl to the routed levels' extracted parasitics |
| `make views` | the routed partitions' abstracts and Liberty views, one corner a session |
| `make top-grt`, `make top-route` | the top's clock tree and global route, then its routing and GDS, on the routed partitions' views |
| `make top-eco` | the top's repair after routing |
| `make top-revb`, `make top-revb-faults` | the top's revision B ECO from build/srf_top_reva into build/srf_top_revb, and its checks on their fault case |
| `make revb` | revision A copied into the revision folders, the partitions' revision B, and the top's ECO, final report, GDS and views |
| `make signoff-revb` | `signoff run` on every level's revision B configuration, then `make clock-revb` and `make revb-same` |
| `make clock-revb`, `make clock-revb-faults` | every register's clock arrival in revision B against revision A, and the comparison on a resized clock buffer |
| `make revb-same`, `make revb-same-faults` | every file of an unchanged level's revision B folder against revision A's, byte for byte, and the check on a changed byte, an added view and a missing database |
| `make handoff`, `make handoff-faults` | GDS, LEF, Liberty, netlist, SPEF (sign-off's extraction) and each mode's SDC of both revisions of every level in build/handoff with MANIFEST.tsv, and the collection on fake trees with a missing and an empty view, a stale and a sourcing SDC and unequal corner extractions |
| `make bench` | the design checks and the testbench through `signoff` |
| `bash tb/run.sh [TEST ...]` | the testbench alone, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make -C model fifo` | the formal bounds of the hub's inbound FIFOs (outside CI, about 15 minutes) |
| `make early` | `signoff run --early` on the placed partitions |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks on the routed levels |

Runs use four threads (`CORES=4`) up to global routing and six
(`ROUTE_CORES=6`) from detailed routing on, ten for the bank
(`ROUTE_CORES_srf_bank`). A stage is redone when the
content of its inputs changes, and the thread count up to global routing is
part of those inputs, since runs repeat exactly only at a fixed count.
Each call of ORFS runs its stages one at a time, so `make -j` runs levels
side by side but never two stages of one level.
`ROUTE_LAST_PASS` (default 64) stops the detailed router after an earlier
pass; route-2 used 1. Make build/ a link to a folder outside
the checkout if you want results to survive a fresh checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, reference model, Verilator script |
| model/ | Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations and hook scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, interface, integration notes, review table, figures |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | inputs that the checks are seen to fail on |
