=====================================================================
close-3: bank routed on its seam, repair routing checked in full
=====================================================================

The bank ran again from its floorplan, with a seam of two rows between the
SRAMs of each column (f05e6a8), through its clock tree, global and detailed
route at a pinned ten threads. The hub's repair after routing ran again on
close-2's route at six threads, with its routing step mended as below.

Repair routing and the faults that sign-off found
=================================================

signoff-3 found 181 faults in the repaired hub that the router had not
reported: 166 corner-spacing faults on M2 to M4, 12 end-of-line keep-out
faults and 3 end-of-line spacing faults. 178 of them lie between a net that
the repair routed and a neighbour. The routing step routes the changed nets
in a copy of the design that holds every other wire nearby as special
wires, and the router does not check corner spacing and end-of-line rules
between a new wire and a special one.

The router's own checker (``drt::check_drc``) on the signoff-3 hub finds
163 of sign-off's 166 corner-spacing faults on nets of the repair, and 555
markers in all. Of those, 349 touch no changed net; sign-off's checker
reports none of them, and they are left alone.

Two forms of the fix were tried:

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - Route the changed nets in the whole routed design, so that every
       neighbour is a normal net
     - The router routes every net again from its guides: track assignment
       took all 278,000 wires, its first pass reached 12 GB at 40% after 12
       minutes and stopped on a pin without access (DRT-1231). It would cost
       a full detailed route, so it was stopped.
   * - Keep the cropped routing, then check the whole spliced design with the
       router's checker and route the held nets that a fault names with the
       changed nets, up to five attempts (eco_check.tcl)
     - Taken. The checker on the whole hub at once was killed at 35 GB (the
       machine has 47); in bands 20 um high it takes 5.4 GB and about two
       minutes a band.

Two other trials on the hub's spliced design were stopped or led nowhere.
A single-step router run (``detailed_route -single_step_dr`` and three
``drt::step_dr`` steps that rip up by fault) changed nothing, since the router
knows no fault at its start. A full ``detailed_route`` on the spliced design,
where every net has its wires and the router leaves them in its first three
passes, was stopped at 40% of its first pass after 25 minutes on three
threads, with 251 faults seen so far; it is the form to try next.

The routing step also stops after 8 passes, not 16: in the hub, 7 faults
against held wires stood from the sixth pass to the sixteenth, for 12
minutes.

A run of the hub's repair was broken by an edit of eco_route.tcl while the
router was running it: OpenROAD reads its script as it goes, and the step
ended with STA-0341 (incomplete command) after 40 minutes of routing. The
stage was run again from its start.

Final report
============

The stock final report times the flow's constraints, which leave scan_en
free, so it timed the scan-enable tree at the core period: the hub's -287.8
ps (close-2) is scan_en to the SE pins of the inbound FIFO. With scan_en
held low, the same database gives +10.87 ps, the repair's own figure.
final_parasitics.tcl now holds scan_en low before the summary.

Hub
===

The repair stage ran at commit de4f6a0 with the scripts as committed in
e8abb5e, apart from its first check, which ran the earlier form that routes
the named held nets again (one round). Its eco stamp is therefore not that
of e8abb5e, and the next make runs the stage again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Repair (slow setup, fast hold, slew pins)
     - +37.2 ps, +2.7 ps, 479 before; +37.2 ps, +10.0 ps, 0 after. 145
       cells added, 4 resized, 278 nets to route
   * - Routing, first attempt
     - 7 faults against 7 held nets after 8 passes, those nets added
   * - Routing, second attempt
     - 285 nets, 0 faults, 21 minutes; the check then found 174 faults
       between changed and held nets, and 145 held nets were added
   * - Routing, third attempt
     - 430 nets, 0 faults, 25.8 minutes; the check found 142 faults between
       changed and held nets, 23 on changed nets alone and 342 elsewhere,
       in 9 bands in 414 s
   * - Extraction of the spliced design
     - setup +36.8 ps slow, hold +7.0 ps fast, no slew pin
   * - Final report (scan_en held low)
     - setup +27.6 ps slow, hold +7.0 ps fast, 31,141 cells, 49.7%
       utilization, 20.0% SLVT, clock mean 265.2 ps and spread 50.2 ps slow

signoff-4 judged this hub.

Bank
====

The bank's detailed route converged to 0 faults in 1 h 59 min on ten
threads (16.1 GB peak), against 2 faults after 64 passes at close-2: the
seam cleared the SRAM pin.

After global routing the bank stood at 51.8% utilization, setup +8.8 ps and
hold +9.8 ps (flow estimates). Its repair took the routed setup from -38.6 to
+10.5 ps, fast hold from +0.1 to +10.0 ps and 331 slew pins to none, with
373 cells added and 22 resized; 745 nets went to the routing step.

The first repair run was made by a make that had read the Makefile while the
routing step was being reworked: its extraction took the routing session's
cropped design (5_4_eco_routed.def) in place of the spliced one, so its
final report showed hold -42.5 ps and a clock mean of 193.8 ps on a design
with the held nets as special wires. That result was thrown away and the
stage ran again.

The second repair run (commit e8abb5e, ten routing threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Repair (slow setup, fast hold, slew pins)
     - -38.6 ps, +0.1 ps, 331 before; +10.5 ps, +10.0 ps, 0 after
       (estimated parasitics on the changed nets). 373 cells added, 22
       resized, 745 nets to route
   * - Routing, first attempt
     - 11 faults against 11 held nets after 8 passes, a clock leaf net among
       them; those nets added
   * - Routing, second attempt
     - 756 nets, 0 faults, 14.4 minutes
   * - Check of the spliced design
     - 331 faults between changed and held nets, 19 on changed nets alone,
       323 elsewhere; no round of freeing (the default)
   * - Extraction of the spliced design
     - setup -70.7 ps slow, hold +7.5 ps fast, 22 slew pins (worst 382.8 ps
       against 320), clock arrivals up to 7.3 ps from the repair's
   * - Final report (scan_en held low)
     - setup -79.7 ps slow (TNS -2,952.6 ps), hold +7.5 ps fast, 25,386
       cells, 52.0% utilization, 10.0% SLVT, clock mean 290.2 ps and spread
       67.6 ps slow

The repair's estimate did not hold on the bank. Its worst path after routing
runs from grant_slot[0] (300 ps of input delay) through a BUFx5 driving a
long net (163.9 ps) and an OA211 (135.2 ps) to an SRAM's write data, and the
hold round put two BUFx2 hold buffers on it (30.9 and 66.1 ps). At the
repair the same path read -38.6 ps before and within +10.5 ps after.

signoff-5 judged this bank (``signoff run --record -j 12``): SIGNOFF FAIL
with 18 checks passing, lvs and electrical among them. Setup is -19.2 ps at
the slow corner on 12 of 9,308 endpoints, on the same path through the two
hold buffers. Routing holds 307 rule faults, 303 of them at nets that the
repair routed, and the deck 61 corner-spacing markers, each within 0.3 um of
one of them.

equiv and rtl found one output, ``cl_rd_data[116]``, that differs from the
synthesized netlist and the RTL, and the gate-level simulation of the final
netlist failed 10 of 22 tests on bit 20 of a cluster's read word (power and
ir failed on the same workload). The inverter that drives that output was
fed through a placement buffer from the flop ``g_channel[2]...piece_data[15]``
in place of ``g_cluster[3].u_slot.rd_data[20]``. The databases of the stages
show where it happened: 3_place.odb has the buffer on ``rd_data[20]``, and
4_cts.odb on ``piece_data[15]``.

The clock tree stage orders the scan chains by clock leaf
(scan_reorder.tcl). At the end of a chain it moved the first pin on the path
from the chain's old last flop to its scan output onto the new last flop.
That path may pass a buffer that also drives logic, and here it did. The
reorder now moves only the pins of buffers that lead to the scan output
alone, and it checks that every input other than a scan input keeps its
driver, stopping the stage (FLW-0852) if one does not. The bank's clock tree
stage, run again in a scratch folder with the mended chain end, keeps the
buffer on ``rd_data[20]``. ``make scan-reorder-faults`` reorders the placed
bank twice: the mended reorder keeps every functional input, and the earlier
chain end moves ``place5998/A`` from ``rd_data[20]`` to ``rd_data[16]`` and
two output buffers' inputs onto other flops, which the check reports before
it stops the run with FLW-0852. Every level with
scan runs again from its clock tree stage: the script is now part of that
stage's inputs, which it was not before.
