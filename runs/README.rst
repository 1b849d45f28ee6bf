====
Runs
====

Each row is one run of the flow, the testbench or the models. Slacks are in
picoseconds at the slow corner for setup and the fast corner for hold, with
5% OCV and the specification's uncertainty. A run that decided something has
a record of its own, linked in the last column. Figures that rest on the SRAM's
typical-only Liberty view are estimates. runs/signoff.csv is written by
``signoff run --record`` and holds the main figures of the last recorded run
of each level (the top's from signoff-13, the hub's from signoff-22, the bank's from signoff-18, the partitions' revision B from signoff-21 and signoff-24), against which the record check
compares later runs.

Flow runs
=========

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Utilization
     - Cells
     - Record
   * - place-1
     - ``srf_bank``
     - 44facb6
     - detailed placement, ideal clocks, no repair
     - -8.2
     - -16.5
     - -32.3
     - 0 (trial global route)
     - not routed
     - 47.7%
     - 22,087
     - :doc:`place-1`
   * - place-1
     - ``srf_hub``
     - 44facb6
     - detailed placement, ideal clocks, no repair
     - +125.1
     - 0
     - -0.3
     - 0 (trial global route)
     - not routed
     - 46.5%
     - 32,631
     - :doc:`place-1`
   * - place-2
     - ``srf``
     - 69fede5
     - detailed placement on the partitions' placed views, ideal clocks, no repair
     - -10.2
     - see record
     - -0.4
     - not routed
     - not routed
     - 2.6% of the rows (own cells)
     - 11,024
     - :doc:`place-2`
   * - grt-1
     - ``srf_bank``
     - 1c9709d
     - clock tree and global route
     - +8.8
     - 0
     - +10.0
     - 0
     - first pass of detailed routing, 13,772 faults; stopped
     - 49.1%
     - 23,945
     - :doc:`grt-1`
   * - grt-1
     - ``srf_hub``
     - 1c9709d
     - clock tree and global route
     - +13.1
     - 0
     - +10.0
     - 0
     - first pass of detailed routing, 17,997 faults; stopped
     - 51.5%
     - 37,059
     - :doc:`grt-1`
   * - grt-2
     - ``srf_bank``
     - 643e5f9
     - global route, M2 and M3 reserved for pin access
     - -20.9
     - -43.0
     - +5.1
     - 0
     - detailed routing stopped in its first pass
     - 49.2%
     - 24,143
     - :doc:`grt-2`
   * - grt-2
     - ``srf_hub``
     - 5a1954a
     - global route, M2 and M3 reserved for pin access
     - +10.5
     - 0
     - +10.1
     - 0
     - detailed routing stopped after its first pass, 15,081 faults
     - 51.5%
     - 37,095
     - :doc:`grt-2`
   * - top-grt-1
     - ``srf``
     - b5cccf1
     - clock tree and global route on the partitions' clock tree views
     - -4.0
     - see record
     - +10.0
     - 0
     - not routed
     - as placed, 409 hold buffers added
     - see record
     - :doc:`top-grt-1`
   * - route-1
     - ``srf_bank``, ``srf_hub``
     - d4f4e39
     - detailed routing from grt-2, six threads, stopped in the second pass
     - not timed
     - not timed
     - not timed
     - 0
     - 11,472 and 15,081 after the first pass
     - as grt-2
     - as grt-2
     - :doc:`route-1`
   * - route-2
     - ``srf_bank``
     - 6e328e3
     - padded placement through GDS, router stopped after its second pass
     - -51.8
     - -1,913.3
     - +3.5
     - 0
     - 1,422
     - 49.4%
     - 24,380
     - :doc:`route-2`
   * - route-2
     - ``srf_hub``
     - 6e328e3
     - padded placement through GDS, router stopped after its second pass
     - -33.5
     - -236.6
     - +1.5
     - 0
     - 1,552
     - 51.7%
     - 37,337
     - :doc:`route-2`
   * - revb-1
     - ``srf``
     - d355ff0
     - revision B network bus on a copy of the top's global routes
     - +6.1 (network inputs)
     - see record
     - +133.0 (network)
     - 0
     - not routed
     - as the global route
     - 12,179 (1,548 changed)
     - :doc:`revb-1`
   * - top-grt-2
     - ``srf``
     - 0b652dc
     - clock tree with leaf balance and global route on the routed partitions' views
     - +10.6
     - 0
     - +10.1
     - 0
     - not routed
     - as placed, 537 hold buffers added
     - 12,502
     - :doc:`top-grt-2`
   * - top-route-1
     - ``srf``
     - 0b652dc, final report at 5fa07c1
     - one detailed-route pass after top-grt-2 (``ROUTE_LAST_PASS=0``), final report and GDS with the partitions merged
     - -3.8
     - -9.0
     - -12.1
     - 0
     - 6,293 router faults after the first pass
     - 54.8%
     - 12,502
     - :doc:`top-route-1`
   * - signoff-1
     - ``srf_bank``
     - 0b652dc
     - ``signoff run`` on route-2, both modes, every corner
     - -49.3
     - see record
     - +3.4
     - 0
     - 1,211 rule faults, 69 deck markers, 68 shorts
     - 49.4%
     - 24,380
     - :doc:`signoff-1`
   * - signoff-1
     - ``srf_hub``
     - 740d15d
     - ``signoff run`` on route-2, both modes, every corner
     - +25.1
     - 0
     - -0.8
     - 0
     - 1,086 rule faults, 29 deck markers, 48 shorts
     - 51.7%
     - 37,337
     - :doc:`signoff-1`
   * - route-3
     - ``srf_bank``, ``srf_hub``
     - 57449ad
     - all router passes (``ROUTE_LAST_PASS=64``) from the grt-2 global routes, stopped: the bank in its third pass, to free the machine for the top's sign-off run (its second pass repeated route-2's 1,422 faults exactly, and 1,054 were left at 60% of the third), the hub in its second, when the machine ran out of memory beside a sign-off run
     - not timed
     - not timed
     - not timed
     - 0
     - not finished; the databases of route-2 stay in use
     - as route-2
     - as route-2
     - none
   * - drt-trial-1
     - ``srf_bank``
     - 4dc2447 (the partition's flow as at 6e328e3)
     - first detailed-route pass from the grt-2 global routes on 12 threads, in a scratch folder, to time the router
     - not timed
     - not timed
     - not timed
     - 0
     - 10,520 faults after the first pass, as on 6 threads; 23.7 minutes against 59, peak 14.7 GB; stopped in the second pass
     - as route-2
     - as route-2
     - none
   * - eco-1
     - ``srf_bank``, ``srf_hub``
     - 57449ad
     - a draft timing repair on copies of the route-2 databases (extraction, repair with unchanged cells locked, incremental global route, detailed route), not in the repository
     - hub -47.2 (from -33.5); bank not reached
     - hub -2,595.7
     - hub +8.5
     - 0
     - hub 1,744 faults after one pass (from 1,552), 70 minutes; the bank's run stopped after 90 minutes in its first pass; failed, since extraction had rewritten every wire until the draft set them aside
     - as route-2
     - as route-2, plus 20 (hub) and 31 (bank) cells
     - none
   * - close-1
     - ``srf_bank``
     - bdeb4a5
     - 101 x 185 um, each SRAM pair in a column, fitted layer RC; clock tree, global route and three passes of detailed routing, ended with the session
     - +9.1 (after the tree)
     - 0
     - +9.6
     - 0 (two earlier attempts, pairs stacked, overflowed on the vertical layers)
     - 8,933 / 1,059 faults after passes 1 and 2, 803 at 60% of pass 3
     - 51.9%
     - 22,355 placed
     - :doc:`close-1`
   * - close-1
     - ``srf_hub``
     - 894da7c
     - 63 x 165 um, no ``mem0`` FIFO, partial blockage at the network pins' lower end, fitted layer RC; clock tree and global route (attempt 3), detailed route stopped
     - -4.9
     - -21.8
     - -11.7
     - 5 to 46 gcell edges in three attempts; the third passed 29 to the router
     - not routed
     - 50.6%
     - 27,267 placed
     - :doc:`close-1`
   * - close-1
     - ``srf_hub``
     - aead9ab
     - 63.6 x 165 um, memory pins level with the lanes; clock tree and global route (attempt 5)
     - -9.7
     - -70.5
     - +10.0
     - 0
     - not routed
     - 49.4%
     - 30,996 after global route
     - :doc:`close-1`
   * - close-2
     - ``srf_bank``
     - 3a9b1ed (route), fa82743 (repair, not routed)
     - detailed routing from close-1's global route, six threads, 3 h 41 min, 14.1 GB; repair after routing up to its placement
     - routed -54.6 (TNS -1,029); repaired +10.2, estimated
     - see record
     - routed -8.5; repaired +10.0, estimated
     - 0
     - 2 faults after 64 passes, at an SRAM column's seam (8,933 after the first pass)
     - 51.9% (global route)
     - 22,355 placed
     - :doc:`close-2`
   * - close-2
     - ``srf_hub``
     - aead9ab (route), 535b15e (repair)
     - detailed routing from close-1's global route, six threads, 2 h 25 min, 13.6 GB; repair after routing (288 nets, second attempt), final report, GDS and views
     - +10.9 (stage's own timing, extracted)
     - 0
     - +9.7
     - 0
     - 0 after the router; 6 nets above M6 and 15 end-of-line faults by sign-off's checker
     - 49.7%
     - 31,147
     - :doc:`close-2`
   * - signoff-3
     - ``srf_hub``
     - 535b15e
     - ``signoff run --record`` on close-2's repaired hub, both modes
     - met
     - 0
     - met
     - 0
     - routing (6 nets above M6, 15 end-of-line faults), drc (31 markers on 36 of 119 windows), clocks (clock slew 63.2 ps on 2 pins); 20 checks pass
     - 49.7%
     - 31,147
     - :doc:`close-2`
   * - close-3
     - ``srf_hub``
     - de4f6a0 (first check), e8abb5e (later steps)
     - repair after routing on close-2's route with the whole-design check: three routing attempts (278, 285 and 430 nets), one round of routing the held nets that the check named; final report, GDS and views
     - +27.6 (final report, scan_en held low)
     - 0
     - +7.0
     - 0
     - 0 after the router; 142 between changed and held nets by the router's checker
     - 49.7%
     - 31,141
     - :doc:`close-3`
   * - close-3
     - ``srf_bank``
     - e8abb5e
     - floorplan with a seam of two rows between the SRAMs of each column, clock tree, global and detailed routing on ten threads (1 h 59 min, 16.1 GB), repair after routing (756 nets, second attempt), final report, GDS and views
     - routed -38.6; repaired +10.5 estimated; -79.7 in the final report (grant_slot to an SRAM's write data)
     - -2,952.6
     - routed +0.1; +7.5 in the final report
     - 0
     - 0 after the router; 331 between changed and held nets by the router's checker
     - 52.0%
     - 25,386
     - :doc:`close-3`
   * - signoff-4
     - ``srf_hub``
     - e8abb5e
     - ``signoff run --record -j 4`` on close-3's hub, both modes
     - +33.1
     - 0
     - +10.5
     - 0
     - routing (135 rule faults, 131 at repaired nets), drc (33 corner-spacing markers), clocks (slew 63.16 ps on 2 pins); 24 checks pass
     - 49.7%
     - 31,141
     - :doc:`close-3`
   * - signoff-5
     - ``srf_bank``
     - 453e583
     - ``signoff run --record -j 12`` on close-3's bank, both modes
     - -19.2 (12 endpoints)
     - see record
     - met
     - 0
     - routing (307 rule faults, 303 at repaired nets), drc (61 corner-spacing markers); equiv, rtl, gatesim, power and ir fail on one output that the scan reorder rewired; 18 checks pass
     - 52.0%
     - 25,386
     - :doc:`close-3`
   * - signoff-6
     - ``srf_hub``
     - 8495722, with close-6's pass 1 taken by hand
     - ``signoff run --record -j 6`` on close-6's hub, both modes
     - +36.1
     - 0
     - +10.7
     - 0
     - routing and drc pass apart from their stale pending rows (0 faults, 36 of 119 drc windows drawn); electrical (3 scan outputs without a port buffer, lost in the scan reorder), clocks (slew 72.75 ps against 60 ps at the typical corner on 21 of 7,357 register clock pins); 23 checks pass
     - 48.1% (final report)
     - 29,921
     - :doc:`close-6`
   * - signoff-7
     - ``srf_bank``
     - 63803e2 (repair's first pass taken by hand, see close-7)
     - ``signoff run --record -j 6`` on close-7's bank, both modes, 8 minutes
     - -3.1 (1 endpoint, ``cl_rd_ready[2]`` to an output clock gate)
     - see record
     - +10.2
     - 0
     - routing, drc, lvs, equiv, rtl, gatesim, power and ir pass (0 routing faults, 0 shorts and opens; gatesim, equiv, rtl, routing, power, ir and drc failed only on their stale pending rows, now removed); slack (above) and clocks (slew 60.41 ps against 60 ps at the typical corner on 1 of 4,329 pins) fail; port registers within 38.6 ps of the mean (at most 53.3); 19 checks pass
     - 52.0% (final report)
     - 25,282
     - :doc:`close-7`
   * - signoff-8
     - ``srf_hub``
     - 63803e2 (repair's first pass taken by hand, see close-7)
     - ``signoff run --record -j 6`` on close-7's hub, both modes, 15 minutes
     - +21.0
     - 0
     - +10.4
     - 0
     - electrical passes (every scan output behind its port buffer, 0 slew and capacitance pins; it failed only on its stale pending row, now removed); clocks fail (slew 71.92 ps against 60 ps at the typical corner on 15 of 7,357 pins, a leaf of 35 pins spanning 42 um); port registers within 28.8 ps of the mean; 25 checks pass
     - 48.2% (final report)
     - 29,992
     - :doc:`close-7`
   * - close-4
     - ``srf_hub``
     - 970dcc2
     - synthesis to detailed route with clock leaves within 30 um; repair stage started, ended with the machine (databases and logs lost)
     - not kept
     - not kept
     - not kept
     - not kept
     - 0 after the router
     - 47.8% after the clock tree
     - not kept
     - :doc:`close-4`
   * - close-4
     - ``srf_bank``
     - 970dcc2
     - synthesis to detailed route with the mended scan reorder, ten routing threads; repair stage started, ended with the machine (databases and logs lost)
     - not kept
     - not kept
     - -6.0 after the clock tree, met after global route
     - not kept
     - 0 after the router
     - not kept
     - not kept
     - :doc:`close-4`
   * - close-4
     - ``srf_hub``
     - 970dcc2, on a copy of the repaired database
     - the repair's routing step in the whole routed design, changed nets unwired, six threads
     - not timed
     - not timed
     - not timed
     - not run
     - stopped on a pin without access (DRT-1231) at 45% of the first iteration; with that net unwired too, 3,276 faults after the first iteration; stopped
     - as repaired
     - as repaired
     - :doc:`close-4`
   * - close-5
     - ``srf_hub``
     - 8fb5798
     - synthesis to detailed route (six threads, 1 h 30 min, 14.1 GB), repair; its routing step was ended by the out-of-memory killer at 26.9 GB in its first attempt
     - routed +40.3; repaired +40.3 estimated
     - 0
     - routed +0.4; repaired +10.0 estimated
     - 0
     - 0 after the router; 45 in the repair's first routing attempt when it was ended
     - not measured
     - 137 added, 4 resized by the repair
     - :doc:`close-5`
   * - close-5
     - ``srf_bank``
     - 8fb5798
     - synthesis to detailed route (ten threads, 1 h 35 min, 16.3 GB), repair; its routing step's first attempt ended with faults against 5 held nets (33.4 GB peak seen), second attempt stopped at its start
     - routed -51.2; repaired +11.5 estimated
     - routed -860.8
     - routed -1.5; repaired +10.0 estimated
     - 0
     - 0 after the router; 37 after the repair's fifth routing pass
     - not measured
     - 457 added, 21 resized by the repair
     - :doc:`close-5`
   * - close-6
     - ``srf_hub``
     - 64ffd5f (route); the repair's routing step at 1fae894 to 2e2fa97 for its earlier attempts (see the record), 8495722 for the attempt that was kept
     - synthesis to detailed route (six threads, 48 min 39 s, 13.8 GB), repair; routing step in the whole design, fourth attempt 0 faults in 40.8 minutes; second pass stopped by hand at its start and the first pass's database taken; final report
     - routed +40.3; repair routed and extracted +40.2; final report +23.5
     - 0
     - routed +0.4; repair routed +8.2; final report +9.2
     - 0
     - 0 after the router and after the repair's router; the repair's check names 4 faults between changed and unchanged nets, 10 on changed nets alone and 289 on unchanged nets alone
     - 48.1% (final report)
     - 29,921 (137 added, 4 resized by the repair)
     - :doc:`close-6`
   * - close-6
     - ``srf_bank``
     - 64ffd5f (route), 8495722 (repair's second and third routing attempts)
     - synthesis to detailed route (ten threads, 47 min 33 s, 15.9 GB), repair; routing step in the whole design, second attempt 0 faults in 50.6 minutes, a check round freed 3 nets, third attempt 0 faults in 43.2 minutes; the repaired database was removed by a run from the clock tree before its final report
     - routed -51.2; repaired +11.5 estimated
     - routed -860.8
     - routed -1.5; repaired +10.0 estimated
     - 0
     - 0 after the router and after each of the repair's last two routing attempts; after the second, the check names 3 faults between changed and unchanged nets, 21 on changed nets alone and 298 on unchanged nets alone
     - not measured
     - 457 added, 21 resized, 1 removed by the repair
     - :doc:`close-6`
   * - close-7
     - ``srf_hub``
     - 63803e2 (from the clock tree; placement of close-6)
     - clock tree with the leaf step, global and detailed route (six threads, 44 min 1 s, 13.9 GB), repair's first pass (routing: two attempts stopped on pins without access, third 0 faults in 34.2 and, run again, 33.4 minutes); second pass stopped by hand at its start and the first pass taken; final report, views
     - global route +12.7; routed +28.7; repair routed and extracted +29.0; final report +20.2
     - 0
     - global route +9.4; routed +2.0; repair routed +8.8; final report +8.8
     - 0
     - 0 after the router and after the repair's router; the repair's check names 2 faults between changed and unchanged nets, 18 on changed nets alone and 292 on unchanged nets alone
     - 48.2% (final report)
     - 29,992 (149 added, 4 resized by the repair)
     - :doc:`close-7`
   * - close-7
     - ``srf_bank``
     - 63803e2 (from the clock tree; placement of close-6); the second pass's repair at 20795d0
     - clock tree with the leaf step, SRAM feed search and late leaf step, global and detailed route (ten threads, 44 min 55 s, 16.5 GB), repair's first pass (routing 0 faults in 38.8 and, run again, 38.4 minutes); second pass stopped in its slew repair (RSZ-0074) and the first pass taken by hand; final report, views
     - global route +10.7; routed -45.9; repair -37.7 routed and extracted (+11.5 estimated); final report -46.0
     - routed -779.1; repaired -786.5
     - global route +8.8; routed -0.7; repair routed +9.1; final report +9.1
     - 0
     - 0 after the router and after the repair's router; the repair's check names 6, 19 and 376
     - 52.0% (final report)
     - 25,282 (416 added, 23 resized by the repair)
     - :doc:`close-7`
   * - close-8
     - ``srf_hub``
     - 1833506 (from the clock tree; placement of close-6); repair with f74166b's scripts
     - clock tree with the leaf split (37 leaves), global and detailed route (six threads, 54 min 51 s, 13.8 GB), repair's first pass with 9 clock leaf twins (routing: two attempts stopped on scan-enable pins without access, third 0 faults in 46.7 minutes), no second pass needed; final report, views
     - global route +15.2; routed +31.6; repair routed and extracted +27.3; final report +22.1
     - 0
     - global route +10.1; routed +2.7; repair routed +2.7; final report +2.7
     - 0
     - 0 after the router and after the repair's router
     - 48.3% (final report)
     - 30,042 (139 added, 4 resized by the repair)
     - :doc:`close-8`
   * - close-8
     - ``srf_bank``
     - 1833506 (from the clock tree; placement of close-6); repair at bd883db
     - clock tree as close-7's (no leaf split), global and detailed route (ten threads, 64 min 6 s, 16.0 GB), repair's first pass with 2 clock leaf twins and a setup margin of 25 ps (routing 0 faults in one attempt); second pass stopped in its slew repair (RSZ-0074) and the first pass taken by hand; final report, views; three ways round RSZ-0074 tried on copies, none kept; the repair run again at 6546d3b (first pass again taken by hand; final report setup -46.0, hold +7.9), judged in signoff-12
     - global route +10.7; routed -45.9; repair -34.3 routed and extracted (+25.4 estimated); final report -42.0
     - routed -779.1; repaired -383.5; final report -693.8
     - global route +8.8; routed -0.7; repair routed +5.2; final report +5.2
     - 0
     - 0 after the router and after the repair's router
     - 52.0% (final report)
     - 25,286 (420 added, 33 resized by the repair)
     - :doc:`close-8`
   * - close-8
     - ``srf``
     - f74166b's scripts with f2c71e3's top clock tree step, in a scratch clone, on close-7's partition views
     - placement, clock tree, global route; detailed route on four threads stopped by hand after its second pass
     - clock tree -300.4, then +2.3 with setup from scan_en out of the flow's repair; global route -24.3
     - global route -74.7
     - clock tree +9.8; global route +10.0
     - 0 after 30 iterations
     - 5,828 after the first pass, 1,238 after the second
     - 53.8% (global route)
     - 12,752
     - :doc:`close-8`
   * - close-9
     - ``srf_bank``
     - repair at f9badb8 and 2610777, in a scratch clone, from close-8's routed bank
     - repair's first pass (f9badb8: hold repair held to the 25 ps setup margin; 2610777: 50 ps margin), routing 0 faults each; second pass stopped in its slew repair (RSZ-0074) both times; not judged by sign-off, not taken into the build folder
     - estimate +25.4 / +50.1; routed and extracted -31.0 / -33.9 (``grant_slot[0]`` to ``u_sram1_east`` ``wd_in[59]``)
     - routed -399.7 (f9badb8)
     - estimate +10.0; routed +7.9 / +7.6
     - 0
     - 0 after the repair's router; 11 / 10 slew pins after it
     - as close-8
     - 420 / 423 added, 33 / 79 resized by the repair
     - :doc:`close-9`
   * - close-9
     - ``srf_hub``
     - repair at 32c3ce3, in a scratch clone, from close-8's routed hub; taken into the build folder
     - repair's first pass with 9 clock leaf twins (routing: two attempts stopped on pins without access, third 0 faults in 36.8 minutes), no second pass needed; final report, views; no hand step
     - routed +31.6; repair estimate +31.6; final report +25.2
     - 0
     - routed +2.7; repair estimate +10.1; final report +1.2
     - 0
     - 0 after the router and after the repair's router
     - 48.3% (final report)
     - 30,049 (146 added, 1 resized by the repair)
     - :doc:`close-9`
   * - close-9
     - ``srf``
     - 2610777 to 32c3ce3, on close-8's partition views (partitions' stamps written again by hand); the clock tree stamp written again at 0ea9c46, the repair's first pass taken by hand
     - floorplan, placement, clock tree, global route (four threads); detailed route (six threads, 40 min 13 s, 14.6 GB); repair with the partitions' feeds balanced (3 pad stages added, 2 removed), routing 0 faults at its second attempt in 37.2 minutes; second pass stopped (RSZ-0074); final report and GDS
     - clock tree +10.0; global route -16.5; routed -33.4; repair estimate -7.8; repair routed -1.7; final report +17.9
     - global route -32.5; routed -124.2
     - clock tree +9.8; global route +10.1; routed -16.6; repair routed +7.7; final report -14.2
     - 0 after 30 iterations
     - 0 after the router and after the repair's router
     - 53.8% (final report)
     - 12,994
     - :doc:`close-9`
   * - signoff-9
     - ``srf_bank``
     - bd883db (repair's first pass taken by hand, see close-8)
     - ``signoff run --record -j 6`` on close-8's bank, both modes, 9 minutes
     - -5.2 (1 endpoint, ``cl_rd_ready[2]`` to an output clock gate)
     - see record
     - +7.0
     - 0
     - clock slew passes (49.4 ps against 60 ps; clocks failed only on its pending row, since removed); slack (above) open; port registers within 36.5 ps of the mean; 26 checks pass
     - 52.0% (final report)
     - 25,286
     - :doc:`close-8`
   * - signoff-12
     - ``srf_bank``
     - 6546d3b's repair (first pass taken by hand, see close-8)
     - ``signoff run --record -j 8`` on the bank repaired again, both modes
     - -28.0 (1 endpoint, ``grant_slot[0]`` to ``u_sram1_east`` write data)
     - see record
     - +8.4
     - 0
     - ``SIGNOFF OPEN``: 27 checks pass, slack open on its pending row; ``cl_rd_ready[2]`` to the output clock gate +7.6; clock slew 48.6 ps; port registers 36.8 ps from the mean
     - 52.0% (final report)
     - 25,286
     - :doc:`close-8`
   * - signoff-10
     - ``srf_hub``
     - f74166b's repair, stamp written again at bd883db
     - ``signoff run --record -j 6`` on close-8's hub, both modes, 12 minutes
     - +26.6
     - 0
     - +8.0
     - 0
     - every check passes but clocks, which failed only on its pending row (slew 44.8 ps against 60 ps), since removed; 26 checks pass
     - 48.3% (final report)
     - 30,042
     - :doc:`close-8`
   * - signoff-11
     - ``srf_hub``
     - as signoff-10, pending row removed
     - ``signoff run --record -j 6`` on close-8's hub, both modes, 19 minutes beside the bank's repair
     - +26.6
     - 0
     - +8.0
     - 0
     - ``SIGNOFF PASS srf_hub``: 27 checks pass; clock slew 44.8 ps, port registers 35.2 ps from the mean
     - 48.3% (final report)
     - 30,042
     - :doc:`close-8`
   * - signoff-13
     - ``srf``
     - close-9's top (32c3ce3's repair, first pass taken by hand), on close-8's partitions
     - ``signoff run --record``, both modes, 26 minutes (drc 25.6)
     - +16.3 (``cl0_wr_valid[1]`` into bank 0)
     - 0
     - -5.7 (4 endpoints, ``cmd_valid`` and ``cmd_data[17]``)
     - 0
     - ``SIGNOFF FAIL``: routing, drc, lvs, equiv and macros pass, and fail only on their stale pending rows (since removed); slack (hold), electrical (``scan_out[1]`` to ``scan_out[3]``, 388.6 ps) and levels open; port registers 27.5 ps from the mean; 21 checks pass
     - 53.8% (final report)
     - 12,994
     - :doc:`close-9`
   * - signoff-14
     - ``srf_hub``
     - close-9's hub (repair at 32c3ce3, built by ``make`` in a scratch clone with no hand step, taken into the build folder)
     - ``signoff run --record``, both modes, 7 minutes
     - +27.8
     - 0
     - +7.3
     - 0
     - ``SIGNOFF PASS srf_hub``: 27 checks pass; clock slew 47.1 ps, port registers 35.2 ps from the mean
     - 48.3% (final report)
     - 30,049
     - :doc:`close-9`
   * - close-10
     - ``srf_hub``
     - 6500eb8, by ``make`` in the build folder from close-9's routed hub
     - repair's first pass (routing: two attempts stopped on pins without access, third 0 faults in 39.8 minutes), no second pass needed; final report, views; no hand step
     - repair estimate +39.0; routed +39.3; final report +40.3
     - 0
     - repair estimate +10.2; routed +1.2; final report +1.2
     - 0
     - 0 after the router and after the repair's router
     - 48.3% (final report)
     - 30,040 (137 added by the repair)
     - :doc:`close-10`
   * - close-10
     - ``srf_bank``
     - 6500eb8, by ``make`` in the build folder from close-8's routed bank
     - repair's first pass (routing 0 faults in 48.3 minutes) and, for the first time in the build folder, its second pass (routing: one attempt stopped on a pin without access, the second 0 faults in 50.7 minutes); final report, views
     - before -57.1; first pass estimate +25.6, routed -45.2; second pass estimate +25.8, routed -42.5; final report -38.0
     - routed -1011.7 / -857.6
     - first pass estimate +10.0, routed +8.0; second pass routed +8.3; final report +5.6
     - 0
     - 0 after the repair's routers; 11 / 16 slew pins after the first / second pass
     - 52.0% (final report)
     - 25,265 (378 added by the first pass, 21 added and 38 resized by the second)
     - :doc:`close-10`
   * - close-10
     - ``srf``
     - 6500eb8's repair, in a scratch clone, from close-9's routed top on close-8's partition views
     - repair's first pass (feeds as close-9; routing: one attempt stopped on a pin without access, the second 0 faults in 53.6 minutes); second pass stopped by hand in its repair step; not judged by sign-off
     - before -19.0; estimate +6.5; routed +11.3
     - see record
     - before -16.6; estimate +10.0; routed +1.0
     - 0
     - 0 after the repair's router; 3 slew pins (``scan_out[1]`` to ``scan_out[3]``)
     - as close-9
     - 296 added, 11 resized, 2 removed by the repair
     - :doc:`close-10`
   * - signoff-15
     - ``srf_hub``
     - c39ed11 (the hub's repair as at 6500eb8), close-10's hub
     - ``signoff run --record``, both modes, 20 minutes beside two repair routes
     - +42.9
     - 0
     - +7.3
     - 0
     - ``SIGNOFF PASS srf_hub``: 27 checks pass; clock slew 47.1 ps, port registers 35.2 ps from the mean
     - 48.3% (final report)
     - 30,040
     - :doc:`close-10`
   * - signoff-16
     - ``srf_bank``
     - 632ebb3 (the bank's repair at 6500eb8, two passes), close-10's bank
     - ``signoff run --record``, both modes, 6 minutes
     - +8.7 (``grant_slot[0]`` to ``u_sram0_east`` ``wd_in[116]``)
     - 0
     - +8.6
     - 0
     - ``SIGNOFF FAIL``: 25 checks pass; slack passes and fails only on its pending row (since removed); grid (116,506 supply pins of the second pass's fill and cells on no net) and ir (stopped on them) fail; clock slew 42.9 ps, port registers 32.5 ps from the mean
     - 52.0% (final report)
     - 25,265
     - :doc:`close-10`
   * - close-10
     - ``srf_bank``
     - c63f2ea, by ``make`` in the build folder from close-8's routed bank
     - repair, one pass (routing 0 faults in 47.7 minutes at the first attempt); final report, views; no hand step
     - estimate +25.6; routed -45.2; final report -41.8
     - routed -1011.7; final report -796.4
     - estimate +10.0; routed +8.0; final report +7.2
     - 0
     - 0 after the repair's router; 11 slew pins by the flow's extraction
     - 52.0% (final report)
     - 25,244 (378 added, 46 resized by the repair)
     - :doc:`close-10`
   * - signoff-17
     - ``srf_bank``
     - 46684c7 (the bank's repair at c63f2ea, one pass), close-10's bank
     - ``signoff run --record``, both modes, 7 minutes
     - +2.1 (``cl_rd_ready[2]`` to cluster 2's output clock gate)
     - 0
     - +8.5
     - 0
     - ``SIGNOFF PASS srf_bank``: 28 checks pass; clock slew 49.3 ps, port registers 36.3 ps from the mean
     - 52.0% (final report)
     - 25,244
     - :doc:`close-10`
   * - close-11
     - ``srf_bank``
     - a47d40a, by ``make`` from synthesis in an empty build folder
     - synthesis to views, no hand step; global route as close-8's to 0.1 ps; route 0 faults in 46 min 39 s (ten threads, 16.4 GB); repair one pass, routing 0 faults at the first attempt
     - estimate +25.6; routed -45.2; final report -41.8
     - routed -1011.7; final report -796.4
     - estimate +10.0; routed +8.0; final report +7.2
     - 0
     - 0 after the router and the repair's router; 11 slew pins by the flow's extraction
     - 52.0% (final report)
     - 25,244 (378 added, 46 resized by the repair)
     - :doc:`close-11`
   * - close-11
     - ``srf_hub``
     - a47d40a, by ``make`` from synthesis in an empty build folder
     - synthesis to views, no hand step; global route as close-8's to 0.1 ps; route 0 faults in 48 min 9 s (six threads, 13.9 GB); repair one pass, routing stopped three times on a pin without access point, 0 faults at the fourth attempt
     - estimate +39.0; routed +39.3; final report +40.3
     - 0
     - estimate +10.2; routed +1.2; final report +1.2
     - 0
     - 0 after the router and the repair's router; no slew pin
     - 48.3% (final report)
     - 30,040 (137 added, 2 resized by the repair)
     - :doc:`close-11`
   * - signoff-18
     - ``srf_bank``
     - a47d40a, close-11's bank
     - ``signoff run --record``, both modes, 7 minutes
     - +2.1 (``cl_rd_ready[2]`` to cluster 2's output clock gate)
     - 0
     - +8.5
     - 0
     - ``SIGNOFF PASS srf_bank``: 28 checks pass; clock slew 49.3 ps, port registers 36.3 ps from the mean; figures equal signoff-17's
     - 52.0% (final report)
     - 25,244
     - :doc:`close-11`
   * - signoff-19
     - ``srf_bank_revb``
     - a47d40a, close-11's bank copied as revision B
     - ``signoff run --record``, both modes, 6 minutes
     - +2.1
     - 0
     - +8.5
     - 0
     - ``SIGNOFF FAIL``: 27 checks pass; frozen stops with "frozen.start is the final layout itself", and goals finds no changed-cell figure
     - 52.0%
     - 25,244
     - :doc:`close-11`
   * - signoff-20
     - ``srf_bank_revb``
     - c8e3195's files before their commit
     - ``signoff run`` without ``--record``, both modes
     - +2.1
     - 0
     - +8.5
     - 0
     - ``SIGNOFF OPEN``: 28 checks pass; open on frozen and goals, each a 'tool:' row
     - 52.0%
     - 25,244
     - :doc:`close-11`
   * - signoff-21
     - ``srf_bank_revb``
     - c8e3195
     - ``signoff run --record``, both modes, 6 minutes
     - +2.1
     - 0
     - +8.5
     - 0
     - ``SIGNOFF OPEN``: 27 checks pass; open on frozen and goals ('tool:' rows)
     - 52.0%
     - 25,244
     - :doc:`close-11`
   * - signoff-22
     - ``srf_hub``
     - c8e3195 (the hub's inputs as at a47d40a), close-11's hub
     - ``signoff run --record``, both modes, 11 minutes beside the top's placement
     - +43.0 (``hub_grant[1]`` to an input FIFO entry's clock gate)
     - 0
     - +7.3
     - 0
     - ``SIGNOFF PASS srf_hub``: 27 checks pass; clock slew 47.1 ps, port registers 35.2 ps from the mean
     - 48.3% (final report)
     - 30,040
     - :doc:`close-11`
   * - close-11
     - ``srf_hub`` revision B
     - c8e3195, ``hub-revb-eco`` on a copy of close-11's hub
     - the repair under the revision B memory budgets: 2 slew buffers, no setup violation at its 25 ps margin, 2 hold buffers, then RSZ-0074 on ``net5161`` (17 of 18 pins reached) in its second slew repair
     - no setup violation (estimate)
     - 0
     - +1.2 before its hold step (estimate)
     -
     - not routed
     -
     -
     - :doc:`close-11`
   * - signoff-23
     - ``srf_hub_revb``
     - 48fde19, close-11's hub copied as revision B (``REVB_ECO_srf_hub`` empty on the command line)
     - ``signoff run`` without ``--record``, both modes, 11 minutes
     - +43.0 (``hub_grant[1]``; no memory path near it)
     - 0
     - +7.3
     - 0
     - ``SIGNOFF FAIL``: 26 checks pass; frozen and goals as on the bank, and record (no recorded run of the hub's revision B yet)
     - 48.3%
     - 30,040
     - :doc:`close-11`
   * - signoff-24
     - ``srf_hub_revb``
     - 6c91163
     - ``signoff run --record``, both modes, 12 minutes
     - +43.0 (``hub_grant[1]``)
     - 0
     - +7.3
     - 0
     - ``SIGNOFF OPEN``: 26 checks pass; open on frozen and goals ('tool:' rows)
     - 48.3%
     - 30,040
     - :doc:`close-11`
   * - eco-2
     - ``srf_hub``, ``srf_bank``
     - 6d2edc9 (scripts), on copies of route-2
     - the repair stage after routing on copies of the route-2 databases, changed nets alone routed in a session from DEF
     - hub +12.2 (from +6.6 as sign-off times it); bank +10.1 estimated, not routed
     - hub 0
     - hub +8.6
     - 0
     - hub: 0 faults in the new wiring, 33 nets, 25 minutes, 7.4 GB; bank: route stopped at 10.6 GB
     - as route-2
     - hub +16 cells
     - none
   * - clock-3
     - ``srf_bank``, ``srf_hub``
     - c70874f (inputs of close-1), scratch folders
     - clock tree with gate clones per 30 um, free-register groups of 40, a BUFx24 port trunk and three balance rounds, on copies of close-1's placements
     - bank +7.1, hub +10.1
     - 0
     - bank +9.2, hub +10.0
     - not routed
     - not routed
     - bank 52.6%, hub 50.0%
     - bank 25,220, hub 31,068
     - :doc:`clock-3`
   * - signoff-2
     - ``srf``
     - 3b652c7
     - ``signoff run`` on top-route-1, both modes, every corner; own checks through the hierarchy at 5fa07c1
     - -3.8
     - see record
     - -22.5
     - 0
     - 3,837 rule faults, 996 deck markers on 341 of 1,702 windows, 296 shorts
     - 54.8%
     - 12,502
     - :doc:`signoff-2`
   * - early-1
     - every level
     - as place-1 and place-2
     - ``signoff run --early`` on the placed databases
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - as placed
     - as placed
     - :doc:`early-1`

Function runs
=============

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
     - Record
   * - bench-1
     - c45a1a7
     - nine testbench runs, local build
     - 8 passed, ``stores`` failed at 0.903 words per cycle
     - :doc:`bench-1`
   * - bench-2
     - e78a2c0
     - ``signoff run signoff/srf.toml --only lock,design,bench``
     - lock, design and bench passed (13 of 13 bench items)
     - :doc:`bench-1`
   * - mutants-1
     - e78a2c0
     - ``--only mutants`` at every level, four cores
     - ``srf`` 25 of 30 (fails), ``srf_bank`` passes, ``srf_hub`` 23 of 30 (fails)
     - :doc:`mutants-1`
   * - bench-3
     - 4314a73
     - eleven testbench runs, locally and ``--only bench``
     - all pass, 15 of 15 bench items
     - :doc:`bench-3`
   * - mutants-2
     - 4314a73
     - ``--only bench,mutants`` at every level, four cores
     - ``srf`` 27 of 30, ``srf_hub`` 28 of 30, ``srf_bank`` 30 of 30, all pass
     - :doc:`mutants-2`
   * - ci-1
     - dd75b65
     - ``bash .ci/run`` on a clean clone with an empty HOME, beside two global routes
     - 16 steps passed, 0 failed, 24.5 minutes
     - none
   * - ci-2
     - 1d7b507
     - ``bash .ci/run`` on a clean clone with an empty HOME, machine otherwise idle
     - 18 steps passed, 0 failed, 17.9 minutes
     - none
   * - ci-3
     - a91b3da
     - ``bash .ci/run`` on a clean clone with an empty HOME, after the shared scan-output and view-writing code
     - 18 steps passed, 0 failed, 18.3 minutes; both partitions' chains complete in the floorplan check
     - none
   * - model-1
     - ac5f55b
     - ``make model``
     - both models pass, both fail with the stream-start guard removed
     - :doc:`model-1`
   * - ci-4
     - 740d15d
     - ``bash .ci/run`` on a clean clone with an empty HOME, at lowered priority beside two detailed routes, with the padded partition placements
     - 18 steps passed, 0 failed, 26.2 minutes
     - none
   * - gatesim-1
     - 4d9346f
     - ``signoff run --only gatesim`` on the route-2 netlists of both partitions, after the testbench mend
     - 22 of 22 items pass on each
     - :doc:`signoff-1`
   * - ci-5
     - 4d9346f
     - ``bash .ci/run`` on a clean clone with an empty HOME, beside the top's routing and a sign-off run
     - 18 steps passed, 0 failed, 18.2 minutes of steps
     - none
   * - rtl-freeze
     - e78a2c0
     - RTL freeze declared on the runs above
     - no RTL change called for
     - :doc:`rtl-freeze`
   * - equiv-1
     - 60835fc
     - the top synthesized from the RTL with the partitions' scan paths chained, in a scratch folder; ``signoff run --only equiv`` against top-route-1's final netlist, and ``--only design,bench,rtl``
     - equiv 6 of 6 items pass; design 14, bench 15 and rtl 6 items pass
     - :doc:`signoff-2`
   * - ci-6
     - 3b652c7
     - ``bash .ci/run`` on a clean clone with an empty HOME, beside the top's sign-off run
     - 18 steps passed, 0 failed, 22.0 minutes of steps, 27 minutes in all
     - none
   * - ci-8
     - e8bc750
     - ``bash .ci/run`` on a clean clone with an empty HOME, beside both partitions' routes; a first attempt from the same folder had been stopped, and its leftover steps ran into the second one's files
     - function_srf failed: the mutants check found no mutated design (an error, not a survivor); the check passed alone in 427 s at the same commit
     - none
   * - ci-9
     - 7d57b9b
     - ``bash .ci/run`` on a fresh clone with an empty HOME, beside both partitions' routes
     - 18 steps passed, 0 failed, 25 minutes in all
     - none
   * - ci-10
     - aead9ab
     - ``bash .ci/run`` on a fresh clone with an empty HOME, beside the bank's route
     - 18 steps passed, 0 failed, 28 minutes in all; placed utilization bank 49.7% (band 49.4 to 50.4%), hub 44.5% (band 44.1 to 45.1%)
     - none
   * - ci-11
     - 43a0f78
     - ``bash .ci/run`` on a fresh clone with an empty HOME, beside both partitions' routes
     - 21 steps passed, 0 failed (the FIFO depth check and its two fault cases are new), 24 minutes in all
     - none
   * - ci-12
     - fa82743
     - ``bash .ci/run`` on a fresh clone with an empty HOME, with the top's grant registers fixed at the banks' pins
     - 21 steps passed, 0 failed, 20 minutes in all
     - none
   * - ci-13
     - f05e6a8
     - ``bash .ci/run`` on a fresh clone with an empty HOME, with the bank's SRAM seam in its floorplan and the floorplan check that holds it
     - 21 steps passed, 0 failed, 19 minutes in all
     - none
   * - ci-14
     - e8abb5e
     - ``bash .ci/run`` on a fresh clone with an empty HOME, with the hand-off collection's fault case added
     - 22 steps passed, 0 failed, 20 minutes in all
     - none
   * - ci-15
     - 1259af1
     - ``bash .ci/run`` on a fresh clone with an empty HOME, with the scan reorder's chain end and check mended
     - 22 steps passed, 0 failed, 17 minutes in all
     - none
   * - ci-16
     - 8fb5798
     - ``bash .ci/run`` on a fresh clone with an empty HOME, with the clock tree stage's scan reorder fault case added to CI
     - 23 steps passed, 0 failed, 22 minutes in all
     - none
   * - ci-17
     - 8b1e780
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the close-4 and close-5 records
     - 23 steps passed, 0 failed, 19 minutes in all
     - none
   * - ci-18
     - 6e1bc48
     - ``bash .ci/run`` on a fresh clone with an empty HOME, with the repair stage's routing step changed (the stage is not in CI)
     - 23 steps passed, 0 failed, 9 minutes in all
     - none
   * - ci-19
     - f5f364b
     - ``bash .ci/run`` on a fresh clone with an empty HOME, with the scan reorder's port-buffer check and its fault case
     - 23 steps passed, 0 failed, 9 minutes in all
     - none
   * - ci-20
     - 8a388c4
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the close-6 and signoff-6 records and the pending rows they change
     - 23 steps passed, 0 failed, 8 minutes in all
     - none
   * - ci-21
     - f8b4fcc
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the repair routing step's guide check and the scan reorder's net_driver procedure
     - 23 steps passed, 0 failed, 8 minutes in all
     - none
   * - ci-22
     - 63803e2
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the clock tree stage's leaf outlier step, SRAM feed search and the bank's late leaf step (the clock tree stage is not in CI)
     - 23 steps passed, 0 failed, 8 minutes in all
     - none
   * - ci-23
     - deceebf
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the close-7, signoff-7 and signoff-8 records and the repair stage's later-pass global route taken out again
     - 23 steps passed, 0 failed, 10 minutes in all
     - none
   * - ci-24
     - 3697923
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the clock tree stage's leaf split and its create_twin procedure (the clock tree stage is not in CI)
     - 23 steps passed, 0 failed, 9 minutes in all
     - none
   * - ci-25
     - 10b008e
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the leaf step's shared centre procedure (the clock tree stage is not in CI); a run at fea3169 had been stopped by hand in its first step for the create_twin change
     - 23 steps passed, 0 failed, 9 minutes in all
     - none
   * - ci-26
     - f74166b
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the top's clock tree rule for scan_en and the repair's clock leaf twins (neither stage is in CI), with both partitions' repairs routing beside it
     - 23 steps passed, 0 failed, 17 minutes in all
     - none
   * - ci-27
     - 7b95c59
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the repair's setup margin and its BUFx2 rule (the repair stage is not in CI) and the close-8 records, with the bank's repair routing beside it
     - 23 steps passed, 0 failed, 11 minutes in all
     - none
   * - ci-29
     - a584088
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the repair's hold margin, its level step for the top's partition feeds and the close-9 records (neither the repair stage nor the clock tree stage is in CI), with the bank's repair routing beside it
     - 23 steps passed, 0 failed, 7 minutes in all
     - none
   * - ci-30
     - 6bbe201
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the repair's second-pass and constraint changes, the top's scan stitch and the close-10 records so far (neither the repair stage nor the placement hook is in CI), beside two repair routes
     - 23 steps passed, 0 failed, 15 minutes in all
     - none
   * - ci-31
     - c63f2ea
     - ``bash .ci/run`` on a fresh clone with an empty HOME, after the repair's single pass and the extraction's supply rules (the repair stage is not in CI), beside the bank's repair route
     - 23 steps passed, 0 failed, 9 minutes in all
     - none
   * - ci-32
     - af99451
     - ``bash .ci/run`` on a fresh clone with an empty HOME, with the revision B unchanged-level check's fault case added, beside the top's global route
     - 24 steps passed, 0 failed, 13 minutes in all
     - none
   * - ci-33
     - 37d08c0
     - ``bash .ci/run`` on a fresh clone with an empty HOME, beside the top's detailed route; the commit holds the top's scan output buffers (48fde19) and the grid change at the bus crossing (3a84c3b), which CI's steps do not reach (they take the top through synthesis only), and the unchanged hub in revision B (6c91163)
     - 24 steps passed, 0 failed, 14 minutes in all
     - none
   * - handoff-sdc-1
     - ba99688, with its scripts before commit
     - ``scripts/handoff_sdc.tcl`` on copies of the hub of signoff-3 and the top of top-route-1 (earlier outline), both modes, three corners each, and on the hub with the revision B constraints; ``make handoff-sdc-faults``
     - all 24 plain files reproduce the project constraints' slack on every endpoint and port to 0.0000 ps; a file read at the wrong corner differs by 0.80 ps and fails; the check fails on a sourced script, a budget 1 ps off and a lost output delay; with the revision B memory budgets (578 ps) the hub misses setup by 19.96 ps at the slow corner (``mem1_in_valid`` to the input clock gate's enable, through a 153 ps hold buffer) and by 5.08 ps at ``mem1_out_data[230]`` (flow's parasitics)
     - none
   * - lvs-1
     - de0ca12
     - the top of top-route-1 merged again with the partitions' GDS copies whose via cells carry the partition's name, in a scratch folder; ``signoff run --only lvs``
     - 296 shorts, VDD to VSS among them, with no GDS metal left that the database lacks
     - :doc:`signoff-2`
   * - clock-revb-1
     - 92a41f0
     - ``make clock-revb`` and ``make clock-revb-faults`` with the hub's close-1 clock tree database standing in for both revisions (placement parasitics, estimated)
     - against an identical copy every one of 7,357 registers matches at both corners; with the tree buffer that clocks the most registers resized (BUFx12 to BUFx4), 19 registers are up to +10.5 ps late at the slow corner and 5 are +5.1 ps late at the fast corner, and the comparison fails as it must, while insertion and skew do not move
     - none
   * - clock-revb-2
     - 6c91163
     - ``make clock-revb REVB_LEVELS='srf_bank srf_hub'`` on close-11's partitions, revision B being revision A's layout copied, extracted parasitics, slow and fast corners
     - every one of 11,690 registers (bank 4,333, hub 7,357) at its revision A arrival (largest difference 0.0 ps); insertion 345.1 ps slow and 225.4 ps fast, skew 74.8 and 64.0 ps over both partitions, the same in both revisions; ``CLOCK_COMPARE PASS``
     - :doc:`close-11`
   * - clock-revb-faults-2
     - 6c91163
     - ``make clock-revb-faults`` on close-11's hub: the leaf buffer of ``g_chan[0]``'s inbound input registers resized from ``BUFx12`` to ``BUFx4`` in a copy
     - 30 registers late by up to 17.4 ps slow and 8.9 ps fast; the comparison fails, as it must
     - :doc:`close-11`
   * - fifo-depth-1
     - 39e2ee4
     - ``scripts/check_hub_fifo_depth.sh`` on the top and on ``srf_hub_channel`` with its depth overridden
     - depth 8 (the top) and 2 and 4 pass; 3, 1 and 16 fail, and a channel without a FIFO fails for want of one to check
     - none
   * - revb-eco-1
     - c70874f, with the revision B stage before commit
     - ``make top-revb`` and ``make top-revb-faults`` on a copy of top-route-1 (the earlier 460 um outline) as revision A, two threads, in a scratch folder
     - the change step passed its checks in 3 minutes: 1,891 of 12,502 top cells changed (1,373 added, 518 resized, 516 moved) against 3,125, three repeaters a network net, no clocked cell changed, no overflow, bus guides 57.0% on M4 and 43.0% on M6 (each net on its hub pin's layer, since 467 M6 tracks in the band are free of straps for 516 wires); slow-corner setup on global-route estimates -29.1 ps at the network inputs and -8.8 ps at the memory inputs; detailed routing stopped at 60% of its first pass (31 minutes, 2,349 faults and rising, 8.8 GB), so extraction and the routed checks did not run; the fault case failed its east-pin, repeater and clock checks as it must
     - none
