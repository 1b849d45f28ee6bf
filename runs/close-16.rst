==================================================================================================================
close-16: the clock check through the hierarchy measured from the partitions' clock pins, on sign-off's extraction
==================================================================================================================

The build folder kept close-15's results: the final databases, views and
sign-off extraction of every level (the top of signoff-35, the bank of
signoff-32, the hub of signoff-29). No layout was changed. The figures below
come from scratch timing sessions on those databases (nothing written to the
build), from the project's checks (checks-close-16) and from sign-off's
reports.

Where the clock check read the hierarchy over its limits
========================================================

checks-close-15 read core_clk at the slow corner at 605.3 ps of insertion
and 113.6 ps of skew through the hierarchy. The check adds the top's
arrival at each partition's clock pin to the partition's own figures,
measured in a session of its own. Its figures at that run, in ps at the slow
corner (nominal arrival, midway between early and late):

.. list-table::
   :header-rows: 1

   * - Level
     - pin
     - own earliest
     - own latest
     - own mean
     - mean against the top's 474.0
   * - ``u_bank0``
     - 224.3
     - 266.7
     - 337.2
     - 294.7
     - +45.0
   * - ``u_bank1``
     - 229.2
     - 266.7
     - 337.2
     - 294.7
     - +49.9
   * - ``u_bank2``
     - 220.9
     - 266.7
     - 337.2
     - 294.7
     - +41.6
   * - ``u_bank3``
     - 229.5
     - 266.7
     - 337.2
     - 294.7
     - +50.2
   * - ``u_hub``
     - 233.6
     - 247.3
     - 302.2
     - 267.2
     - +26.8

The layout's targets are +25 ps for the banks and 0 for the hub, and the
repair's feed balance had reported every partition within 9.3 ps of them.
A scratch session timed all three levels flat, as the flat run does (the
final netlists, sign-off's extraction of each level, the top's functional
constraints), and took every register and SRAM clock pin's arrival. The
top's row holds both clocks (``ctl_clk`` has 135 of its 2,112 sinks):

.. list-table::
   :header-rows: 1

   * - Level, slow corner
     - sinks
     - earliest
     - latest
     - mean
     - latest late
   * - top
     - 2,112
     - 448.0
     - 510.4
     - 471.1
     - 542.5
   * - ``u_bank0``
     - 4,333
     - 465.8
     - 533.0
     - 491.4
     - 568.9
   * - ``u_bank1``
     - 4,333
     - 471.1
     - 538.3
     - 496.8
     - 574.2
   * - ``u_bank2``
     - 4,333
     - 461.6
     - 528.9
     - 487.3
     - 564.6
   * - ``u_bank3``
     - 4,333
     - 469.3
     - 536.5
     - 495.0
     - 572.8
   * - ``u_hub``
     - 7,357
     - 445.0
     - 497.8
     - 463.8
     - 528.0

So, read flat, core_clk reaches its latest register at 574.2 ps with
93.4 ps of skew at the slow corner (389.4 ps and 80.1 ps at the fast
corner), within both limits, and each partition's mean sits 27 to 37 ps
earlier than the check had it.

Cause
-----

The partitions' constraints give every input a driving cell
(``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]``),
the clock port included. On the routed bank the clock port's load
(``wire6935/A``) is then reached at 18.8 ps early and 22.0 ps late, with a
48.1 ps transition, where in the hierarchy the top's feed buffer, whose
delay the top already counts up to the pin, gives about 23 ps of
transition. The check counted that virtual driver a second time. It also
read the flow's extraction of each level, where the views and the flat run
read sign-off's.

On the bank at the slow corner and on the flow's extraction, reading the
clock port with no driving cell gave a latest arrival of 339.0 ps with an
ideal transition at the pin and 343.2 ps with 25 ps, against 361.3 ps with
the driving cell. The pin transitions that the top's feeds give, read on
the routed top with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Pin
     - slow (ps)
     - fast (ps)
   * - ``u_bank0/core_clk``
     - 22.8
     - 12.7
   * - ``u_bank1/core_clk``
     - 22.6
     - 12.4
   * - ``u_bank2/core_clk``
     - 23.4
     - 13.3
   * - ``u_bank3/core_clk``
     - 17.1
     - 10.4
   * - ``u_hub/core_clk``
     - 22.7
     - 13.9

The mend (604514c)
==================

- scripts/clock_setup.tcl reads a partition with no driving cell on its
  clock ports and with a transition there of 25 ps at the slow corner and
  15 ps at the fast corner, which bound the table above. The partition's
  figures record it, and the top's reading fails where a partition pin sees
  a slower transition.
- checks-clock and faults-clock read sign-off's extraction of each level
  (``signoff_rc_dir``).
- A port bus over its limit is named with its farthest register.
- The flat run prints the clock figures of all levels read flat, for
  comparison; it does not judge them.
- ``make faults-clock-pin-slew`` writes the partitions' figures for a
  10 ps pin transition; the top's reading then fails on all five pins
  (exit status 1), as it must.

checks-close-16
===============

``make checks-clock``, ``make faults-clock-pin-slew``, ``make faults-clock``
and ``make checks-flat`` at 604514c's scripts (run from the working tree
before that commit, with the same content), and ``make
faults-clock-hierarchy`` at e49e2fc, on the databases of signoff-29, -32
and -35. The scan, four-state, SLVT and IR checks ran in the full
``make checks`` below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
     - slow (ps)
     - fast (ps)
   * - core_clk latest arrival, all levels
     - 595
     - 576.0
     - 390.6
   * - core_clk skew over all levels
     - 100
     - 92.3
     - 79.6
   * - ctl_clk latest arrival and skew
     - 714, 100
     - 542.5, 8.6
     - 352.5, 6.6
   * - the same read flat (core_clk)
     -
     - 574.2, 93.4
     - 389.4, 80.1
   * - partition pins, from the top's clock port
     - 280
     - 231.3 to 243.7
     - 155.0 to 166.2
   * - latest inside the bank and the hub, from the pin
     - 280
     - 334.9, 287.4 (over)
     - 224.4, 195.1
   * - skew inside the bank, the hub and the top
     - 40
     - 67.2, 53.2, 54.6 (over)
     - 49.8, 48.1 (over), 35.6
   * - port registers from the top's mean, farthest
     - 30
     - 71.4 (``cl1_wr_data``), 25 buses over
     - 54.3, 12 buses over

Then ``make checks CHECK_STAGE=6_final SCAN_LEVELS="srf_bank srf_hub srf"``
at 4ed16d7, which now runs every check and fails at the end if any
failed, ran all seven on the same databases in 32 minutes and ended
``CHECKS FAIL: clock``: the four-state reset runs (RTL, and the top's RTL
with both partitions' netlists), the scan shift (bank 4,329 and hub 7,357
flops on 8 chains each, the top with both partitions 26,785 on 9 chains in
3,616 shift cycles), the SLVT share (whole 11.86%), the flat run and the
IR split (1.244% on VDD, 1.099% on VSS) pass with the figures of
checks-close-15; the clock check gave the figures above.

The check and the flat reading agree within 1.8 ps. The script still
fails, on the plan's shares inside the levels, which are not requirements
(signoff/pending, ``clock_tree``).

The flat run passes in both modes with the figures of checks-close-15:
functional setup +7.6 ps at the slow corner, hold +2.8 ps at the fast
corner; shift setup +5,394.6 ps, hold +2.8 ps, with ``scan_en`` starting
timed setup and hold paths. It reports 1,953 drivers without parasitics,
as before.

The interfaces read flat
========================

The scratch session above also timed each partition's inputs and outputs
(worst path through its pins, ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - inputs, setup (slow)
     - inputs, hold (fast)
     - outputs, setup (slow)
     - outputs, hold (fast)
   * - ``u_bank0``
     - +13.9
     - +20.9
     - +215.0
     - +20.8
   * - ``u_bank1``
     - +12.8
     - +20.0
     - +226.0
     - +13.4
   * - ``u_bank2``
     - +7.6
     - +21.2
     - +221.6
     - +82.3
   * - ``u_bank3``
     - +17.7
     - +11.3
     - +138.0
     - +91.0
   * - ``u_hub``
     - +53.2
     - +27.1
     - +226.7
     - +2.8

Every bank's worst setup runs from the cluster port ``clN_wr_data[88]``
through two of the bank's hold buffers (``HB4xp67``, 107.6 ps and 113.5 ps
at the slow corner) and a NOR2 and AOI21 into the slice entry register
``g_cluster[2]...g_piece[4].piece_data[24]``, not into an SRAM's write
data as close-15 had it. The input delay counts from the register nearest
the registers' mean, which read flat is a bank register; the top's
sign-off counts from the top's own mean.

The flat run's drivers without parasitics
=========================================

A scratch session as the flat run (slow corner) listed the 1,953 drivers
that ``report_parasitic_annotation`` finds without parasitics. Every one
drives no load: 1,909 outputs of the clock tree's dummy loads
(``clkload*``; 365 in each bank, 237 in the hub, 212 in the top), 36
repair buffers of the top (``place*``) whose output nets have no load
left, one clock buffer in each bank
(``clkbuf_3_3__f_g_channel[0].u_slot.piece_clk``) whose output net has
no load, and the four AXI address inputs that the registers do not decode
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]``). So none of them times a path.
The 36 buffers and the four clock buffers are cells that nothing needs;
they were left in place.

The flow's final report against sign-off
========================================

The top's final report (close-15) read setup -1.0 ps at ``cl2_wr_data[88]``
into bank 2, where sign-off read +25.5 ps on the same path. Read from the
two reports: the input delay's reference register differs. The flow's
final report, with the slow and fast corners loaded in one session, counts
the 373 ps budget from ``u_descriptors.done_seen_q[5]``, whose clock
arrives at 528.1 ps (late, slow corner); sign-off, one corner a session,
counts it from ``u_regs.u_reject_count.value[27]`` at 498.8 ps. The
29.3 ps between the two launch times is the gap between the reports.
``at_mean_arrival`` takes the register nearest the mean at every loaded
corner at once, so with two corners it can take one far from the slow
corner's mean (the top's own port registers' row of the README, +34.9 ps
slow and +25.4 ps fast, is that register). So the flow's final report
times the top's port budgets about 29 ps harder at the slow corner than
sign-off does. The repair and the clock tree stage also load both corners;
their reference registers were not read. Nothing was changed for it.

Sign-off of revision B, again
=============================

The 'tool:' rows were tried again with signoff 1.6d at 45f5491 (the
working tree's changes were to the clock check only, which sign-off does
not read): ``srf_bank_revb`` (signoff-36, 16 minutes) and ``srf_hub_revb``
(signoff-37, 26 minutes) end ``SIGNOFF OPEN`` on frozen and goals alone,
with "frozen.start is the final layout itself", as before; all other
checks pass with the figures of signoff-33 and signoff-34 (bank setup
+18.3 ps, hold +10.0 ps; hub +42.9 ps, +7.3 ps).

The hand-off's SPEF
===================

The hand-off collected the flow's extraction (``results/6_final.spef``)
while the views and the sign-off runs read sign-off's. scripts/handoff.py
now takes each level's SPEF from sign-off's extraction of its
configuration (``build/signoff/NAME_rc``, make's ``signoff_rc``; a
revision B partition without an ECO gets its own from its revision B
configuration), writes the plain constraints on the corner's file, and
checks that the three corners' files, which the kit's one RC model makes
equal (byte-identical on the hub, ``srf_hub_rc``), are equal before it
delivers one. ``make handoff-faults`` passes on the whole fake tree and
fails on a missing and an empty view, a stale and a sourcing plain file,
and a corner's extraction that differs (new case), each with exit status 1.
``make handoff-sdc-faults`` on the routed hub, now on sign-off's
extraction: the slow file's worst setup is +42.94 ps and the fast file's
worst hold +7.31 ps, sign-off's own figures (signoff-29); its four faulty
copies fail as they must (handoff-sdc-2 in the runs table). The rule that
revision B's partitions now run, ``signoff_rc`` on their revision B
configurations, was run by hand on both through a scratch makefile that
includes the project's: each passed its parasitics check, and the bank's
revision B files differ from revision A's only in the SPEF's date line.
No collection was made: ``make handoff`` needs the top's revision B.

Revision B's clock comparison, again
====================================

The clock comparison's sink script (scripts/clock_sinks.tcl) reads each
level through clock_setup.tcl, so a partition is now read there without
the driving cell on its clock port too. ``make clock-revb
REVB_LEVELS='srf_bank srf_hub'`` (clock-revb-3, at 7fcb173) finds every
one of the 11,690 partition registers at its revision A arrival at both
corners, and ``make clock-revb-faults`` (clock-revb-faults-3) fails as it
must on the resized leaf buffer (up to 17.4 ps slow, 8.9 ps fast), as in
clock-revb-2 and clock-revb-faults-2.

Fault cases of the clock check
==============================

- ``make faults-clock`` MISSED: its case first reads the bank without the
  fault, which must pass, and the bank fails its own shares (skew 67.2 ps,
  insertion 334.9 ps), so the case cannot show its fault. It stays as it
  is, a listed miss.
- ``make faults-clock-hierarchy`` (e49e2fc) reads the same fault, eight
  buffers on one bank register's clock, through the hierarchy. Without the
  fault the top's reading names no error on the targets through the
  hierarchy (576.0 ps, 92.3 ps); with it, 717.2 ps and 224.4 ps, both
  named, exit status 1, as it must.
- ``make faults-clock-pin-slew``: see above.

The flat run's fault case
=========================

``make faults-flat-scan-en`` run again after 604514c MISSED: it exited
with status 1 but without its error ``scan_en starts no`` path. The flat
run's new clock figures stopped it first (Tcl ``domain error``): with
``scan_en`` held at 1 by the fault's constraints, OpenSTA passes no rising
edge through the clock gates, so 25,216 of the core_clk register pins have
no finite arrival, and their midpoint could not be taken. The figures now
skip and count such pins, and come after the checks (7fcb173). The case
then failed as it must, with its error line; the fault run reads core_clk
at 1,450 sinks with 25,216 without an arrival. The normal modes have none:
``make checks-flat`` on 7fcb173's script gives checks-close-16's figures
in all four runs.

Second reading of the change
============================

A reading of the change's diff found repeated code and no fault; each
mend changes no behaviour:

- 56f2ed7: clock_setup.tcl finds the partition instances once (its own
  loop was a third copy of one in clock_tree.tcl and clock_sinks.tcl), and
  clock_tree.tcl takes a bus's farthest register and the overall worst in
  one pass. ``make checks-clock`` then printed the same clock lines and
  errors as checks-close-16 (diffed); ``make clock-revb
  REVB_LEVELS='srf_bank srf_hub'`` passed as clock-revb-3.
- 3b146ec: ``checks`` and ``checks-faults`` share one macro
  (``each_case``), and the clock fault cases one macro for a partition's
  written figures. faults-clock-pin-slew and faults-clock-hierarchy failed
  as they must with the same figures; ``each_case`` was run on a passing
  and a missing case and on faults-ir.
- bf265e6: the hand-off hashes the delivered SPEF once, and its routed
  fault case maps corners to extraction tags in one table. ``make
  handoff-faults`` and ``make handoff-sdc-faults`` gave handoff-sdc-2's
  results.
- 8645c17: the clock check's fault case that misses is in
  signoff/pending with its figure.

Not run
=======

- The top was not built again. Its layout is close-15's (834e2db's
  scripts); the comments changed since in flow/srf/partition_feeds.tcl
  make ``make`` build it again from its clock tree.
