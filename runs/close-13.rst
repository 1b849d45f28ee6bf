=========================================================================================================================================
close-13: OCV on the views' check arcs, the SRAM's hold derate, scan_en timed in the top's shift mode, and both partitions from synthesis
=========================================================================================================================================

The build folder started empty on a new machine. Before the partitions ran
again, three timing checks that were weaker than the specification were
mended, so that the rebuilt levels carry them. The figures below come from
the flow's logs (``SUMMARY`` lines), the router's logs and the project's
check scripts.

Mends
=====

- 0902887: the SRAM's hold check is derated by 10% at the fast corner, as
  its setup check is (``set_timing_derate -early 1.10 -cell_check`` on
  ``fakeram_256x128``), in both bank modes and in scripts/flat_timing.tcl.
  Its 50 ps hold requirement becomes 55 ps.
- 99273e5: ``write_timing_model`` leaves every ``set_timing_derate`` out of
  a view and writes each check arc as one figure at ideal transitions.
  flow/scripts/view_ocv.tcl times every input of the level with its derates
  over a grid of clock-pin transitions (0, 10, 20, 30, 45, 60 and 80 ps)
  and input transitions (0 to 320 ps, eleven points), and
  partition_views.tcl writes each setup and hold arc as a table over both,
  for the partitions' views and the top's own hand-off views. Each clock
  pin gets ``max_transition`` 80 ps, the grid's end.
- 99273e5: constraints/srf_shift.sdc leaves ``scan_en`` free, as the
  partitions' shift constraints do, so that the scan-enable tree from the
  port to every scan flop, clock gate and partition is timed at the shift
  clock. The functional constraints give ``scan_en`` a hold budget alone
  (the flow leaves it free to repair its hold).
- 06835c3: the flat timing script takes a list of ports that must start a
  setup and a hold path (``SRF_FLAT_TIMED``); ``checks-flat`` names
  ``scan_en`` in the shift mode, and ``faults-flat-scan-en`` runs the shift
  mode with ``scan_en`` held at 1, where the run must fail on the missing
  path. Neither has run yet: both need the routed levels.

The view check (scripts/view_ocv_check.sh)
==========================================

A block of tests/cases/view_ocv (an input to a register six buffers down
its clock tree, a two-bit bus through an XOR to a register three buffers
down, an output from a register) is timed flat inside a small top and on
its view, with the design's 5% derates, at the slow and fast corners. The
top drives the block's clock pin through a buffer and one input through two.

.. list-table::
   :header-rows: 1

   * - View
     - Worst, view less flat (slow)
     - Worst, view less flat (fast)
     - Result
   * - without the tables (as written by ``write_timing_model``)
     - setup +9.44 ps, hold +5.06 ps kinder
     - setup +3.91 ps, hold +3.09 ps kinder
     - ``VIEW_OCV FAIL`` (12 checks)
   * - a margin at ideal transitions only (a first version, not committed)
     - setup +2.88 ps kinder; hold 1.78 ps harder
     - setup +0.58 ps kinder
     - fail (over 0.01 ps)
   * - tables over the input transition, the clock transition taken at its
       worst of 0 and 80 ps (not committed)
     - setup 2.9 ps, hold 22.4 ps harder than flat
     - setup 1.2 ps, hold 14.1 ps harder
     - pass, but far too harsh on hold
   * - tables over both transitions (committed)
     - setup +0.82 ps kinder, hold +0.33 ps kinder at most
     - setup +0.30 ps, hold +0.12 ps kinder at most
     - ``VIEW_OCV PASS`` within the check's 1 ps

The remaining 0.82 ps is not the derates: the view gives each pin one
capacitance, the larger of its rise and fall figures (0.507 fF on the clock
pin against the 0.367 fF of the buffer inside), so the top times its own
clock buffer into a larger load. On the bus pins, driven ideally, hold
agrees to 0.000 ps. The check and its case without the tables run in CI
(ci-38).

On the bank's placed database (placement parasitics, no clock tree, one
thread) the tables took 170 s for 77 grid points and 744 check arcs; the
model itself 7 s. The margins there (up to 71 ps) reflect the unbuffered
clock net of a placed design and are no figure of the routed bank.

Both partitions from synthesis
==============================

``make bank-route`` and ``make hub-route`` at 0902887, side by side from
17:24, four threads before routing, ten (bank) and six (hub) threads to
route. The top's synthesis ran at 2c94c33 (1 minute) once both were placed.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock tree (setup slow / hold fast)
     - Global route (setup slow / hold fast)
     - Detailed route
     - Repair after routing
   * - ``srf_bank``
     - +10.8 / -6.0 ps (TNS -19.4 ps), 24,392 cells, 51.4%
     - the same figures
     - 0 faults, 2 h 7 min 32 s, 16.5 GB, ten threads
     - stopped in its repair step: ``ECO: 1 clock nets changed``
   * - ``srf_hub``
     - +9.5 / +10.0 ps, 29,837 cells, 48.0%
     - +15.2 / +10.1 ps, 29,903 cells, 48.1%
     - 0 faults, 1 h 58 min 37 s, 14.4 GB, six threads
     - 0 faults at the third routing attempt; extracted setup +39.3 ps, hold +1.2 ps, no slew pin

The detailed routes took 2.5 times as long as close-11's on the same
scripts (47 and 48 minutes); the load stayed at 16 threads on 15 cores, as
in close-11. The cause was not traced.

The hub's repair
================

The repair step read the routed hub at setup +24.5 ps (slow) and hold
+4.7 ps (fast) with 420 slew pins, and added 137 cells and resized 2. Its
routing stopped twice on a scan enable pin without access point (DRT-1231,
``word_q[58]`` in ``g_chan[2]``'s inbound FIFO and ``piece_q[29]`` in
``g_chan[1]``'s inbound lane 2; 15 and 76 minutes), each time adding the pin's net, and
converged to 0 faults at the third attempt (86 minutes). The check of the
spliced design left 1 fault between changed and unchanged nets and named
363 elsewhere, as before. Extracted and timed: setup +39.3 ps (slow), hold
+1.2 ps (fast), no slew or capacitance pin, clock mean 286.4 ps. The final
report and GDS were stopped by hand at 22:53 to end the session's runs, so
the hub has no final database, views or sign-off run yet; its repair
(``eco.done``) is kept in the build folder.

The bank's repair stop
======================

The repair step (before its routing) read setup and hold on the routed
bank, repaired 186 slew pins (263 buffers in 182 nets, 7 cells resized),
41 setup endpoints and 736 hold endpoints (the SRAM's hold derate is new),
and stopped at its own guard: the clock leaf net
``clknet_2_0__leaf_g_cluster[3].u_slot.u_slice.g_entry[1].g_piece[2].piece_clk``
had lost its routed wire, with its nine pins and their cells unchanged (a
``BUFx12`` leaf buffer, seven ``SDFHx1`` slice registers and one clock load
inverter). Read in scratch runs of the same step (copies of the script with
probes, on the bank's routed database, nothing written to the build):

- the wire is there after the clock leaf step and gone after the first slew
  repair (``repair_design``), and stays gone;
- at the end no cell on the net differs from the routed database in cell,
  origin or orientation;
- keeping the clock tree's load cells untouched as well changes nothing;
- the seven cells that the slew repair resized (six ``AO21``/``AO32`` and
  one inverter, each one size up in place) have no pin on the clock net,
  and no cell on the net has moved or changed after the slew repair.

78 signal nets lost their wire in the same way and would be routed again;
the guard stops the stage on clock nets alone. Why the slew repair deletes
the wire of a net none of whose cells it changes was not found (the
first pass's incremental global route starts only after the repairs). The
bank's repair, final report, views and sign-off have not run.

CI
==

ci-38 at 2c94c33: ``bash .ci/run`` on a fresh clone with an empty HOME,
beside both partitions' placement: 26 steps passed, 0 failed, 13 minutes
(the view check and its fault case are new). ci-39 at 15e1a17, beside the
hub's repair routing: 26 steps passed, 0 failed, 17 minutes.
