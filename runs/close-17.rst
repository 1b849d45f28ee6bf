==========================================================================================
close-17: the top's hold from a clean build, and port budgets read as sign-off reads them
==========================================================================================

The build folder of close-16 was gone with its machine, so every level runs
again from synthesis on this machine. The figures below come from that
build's partition databases, from scratch timing sessions on them (nothing
written into the build's results), from the project's checks and from
sign-off's runs. The top has not been rebuilt in this record: its back end
needs the routed partitions' views.

The top's hold from a clean checkout (clean-1)
==============================================

``make signoff`` from a clean checkout of a551245, every level built from
synthesis, ended with two sign-off items that signoff/pending did not
cover, the same on two machines:

- ``srf:slack:hold/func/FF``: -6.739 ps, ``cl3_wr_data[83]`` to
  ``u_bank3/cl_wr_data[83]``; 3 of 7,332 endpoints miss, by 16.49 ps in all;
- ``srf:slack:hold/shift/FF``: the same path and figure; 3 of 9,486
  endpoints.

The build of signoff-35 (close-15, the same scripts but for comments)
read the top's hold at +4.8 ps. The top's repair after routing aims at
10 ps of hold (``HOLD_SLACK_MARGIN``); its final report read +10.1 ps on
that build.

Why the flow and sign-off time the ports apart
==============================================

The constraints count every port budget from the mean clock arrival at the
level's registers, through sign-off's ``at_mean_arrival``: after the clock
tree it names one register clock pin as the ``-reference_pin`` of every
input and output delay of the clock. Sign-off times one corner a session
and takes the register nearest that corner's own mean. Every stage of the
flow from the clock tree on loads both corners in one session; there
``at_mean_arrival`` takes the register nearest the mean at both corners at
once, and OpenSTA keeps one reference pin for an input or output delay, for
its -min and -max values alike (a scratch session with ``-min`` on one
register and ``-max`` on another kept the second for both). At the top
that register sat 29.3 ps off sign-off's at the slow corner (close-16,
where the final report read setup 26.5 ps harder than sign-off). Its
offset at the fast corner, where hold binds, was not measured: no top
database of either build was at hand. A reference register later than
sign-off's at the fast corner makes the flow read every input's hold
better than sign-off does, by that offset, and its hold repair then stops
short of sign-off's margin.

That this offset made the -6.7 ps is a reading of the mechanism, not a
measurement: the flow's own figures of the clean build's top were not
available.

The mend (277bae5)
==================

constraints/srf.sdc takes its references from ``srf_port_reference``. With
one corner loaded, as in sign-off, the views, the hand-off's plain
constraints and the flat run, it returns ``at_mean_arrival``'s words and no
offset, so those read the constraints as before. With several corners
loaded it finds the register that a session of the earliest corner alone
takes and the one that a session of the latest corner alone takes, and
takes as the reference the register whose offsets from those two misstate
the checks off those corners (hold at the latest, setup at the earliest)
the least. The -max delays take the latest corner's offset, on late
arrivals, and the -min delays the earliest corner's, on early arrivals;
input delays subtract the offset and output delays add it.
constraints/srf_revb.sdc now reuses that reference and late offset.

``signoff run signoff/srf.toml --early build/srf/results/1_2_yosys.v`` on
the top synthesized with the mended constraints (early-srf-2): sdc (21
items), constrained (12) and exceptions (3) pass, ``SIGNOFF PARTIAL`` as an
early run is.

The check (e27d268)
===================

``make checks-port-reference`` reads a level's clock tree database in a
session of both corners and in a session of each corner alone, as the
flow's clock tree stage reads it, and compares the arrival at every input
port and the required time at every output port. The late paths at the
slow corner and the early paths at the fast corner must agree within
0.05 ps. ``make faults-port-reference`` runs it on a copy of the
constraints that takes ``at_mean_arrival`` over both corners with no
offsets, and must fail. The top's run needs its clock tree database, which
this build does not have yet.

Both were run on this build's hub clock tree database
(``PORT_REFERENCE_LEVEL=srf_hub``), with a scratch copy of the hub's
constraints that takes its budgets from the same procedure (the hub's
committed constraints are unchanged):

- port-reference-1: ``PORT_REFERENCE PASS``, 1,584 input arrivals and
  1,577 outputs, largest difference 0.00 ps at both binding corners; off
  them up to 0.19 ps (slow, early paths) and 0.08 ps (fast, late paths),
  printed only. 4 minutes.
- port-reference-faults-1: fails as it must, 0.50 ps at the slow corner at
  the inputs (``core_rst_n``) and the outputs (``lane_pull[1]``); at the
  fast corner 0.00 ps, since on the hub ``at_mean_arrival`` over both
  corners took the fast corner's own register.

A first version of the check compared the worst path slack at each
endpoint. It took 22 minutes, and it named a hold endpoint whose slack the
reference does not explain: ``read_ptr_q[1]`` of ``g_chan[1]``'s inbound
FIFO, 56.12 ps in the session of both corners and 50.44 ps in the fast
session alone, with the input external delay equal in both (164.02 ps).
The difference lies in one cell, ``_23714_`` (``XNOR2x2_ASAP7_75t_R``), read
at 29.71 ps in the session of both corners and 24.04 ps alone, at the same
input slew and load. The platform's fast RVT library of simple cells
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``) gives the XNOR2, XOR2 and HA
cells arc groups that its slow library (``..._SS_nldm_211120``) lacks,
and OpenSTA warns that it does not find them (STA-1111) when it maps the
fast corner onto the slow library's cells. So a session of both corners
reads those RVT cells' fast delays from other arcs than a session of the
fast corner alone. On this path the flow reads hold 5.67 ps better than
sign-off would. This is not mended; it is listed under the open items.

The build
=========

``make -j2 signoff`` at a551245 (the partitions' inputs are those of
a551245 at every later commit here), from 23:37, on four threads to global
routing, ten for the bank's routing and six for the hub's:

- hub: clock tree setup +9.5 ps, hold +10.0 ps (fast), 29,837 cells,
  utilization 48.0%, SLVT 18.6%; register clock at the slow corner 262.5
  to 314.5 ps (spread 52.1 ps), 3,263 port registers within 34.7 ps of the
  mean; global route setup +15.2 ps, hold +10.1 ps, no overflow, 29,903
  cells, 48.1%;
- bank: clock tree setup +10.8 ps, hold -6.0 ps (fast; TNS -19.4 ps),
  24,392 cells, 51.4%, SLVT 9.9%; global route setup -17.4 ps (TNS
  -18.1 ps), hold +9.7 ps, no overflow, 25,283 cells, 51.9%, register
  clock at the slow corner 284.4 to 354.4 ps (spread 70.0 ps);
- detailed routes from 00:09, beside CI and the checks above: 0 faults
  at both, the bank in 2 h 07 min on ten threads, the hub in 2 h 08 min on
  six;
- repair after routing (one pass), before it on the flow's extraction:
  bank setup -56.1 ps (TNS -2,718.8 ps), hold -5.9 ps at the fast corner;
  hub setup +25.0 ps, hold +5.1 ps; the repair added 377 cells on the bank
  (47 resized, 847 nets routed again) and 141 on the hub (2 resized, 268
  nets);
- bank: the repair's routing ended at 0 faults at its first attempt in
  116.4 minutes; on the flow's extraction setup -30.2 ps (TNS -246.0 ps),
  hold +9.1 ps at the fast corner, 2 slew pins; the final stage's SLVT
  swap took 63 cells and read setup +0.7 ps, hold +9.1 ps; final report
  (ended 04:31): 25,660 cells, 52.2%, SLVT 10.0%, setup -17.4 ps
  (TNS -116.8 ps) on the flow's extraction, hold +9.1 ps, register clock
  at the slow corner 268.6 to 340.7 ps (spread 72.0 ps);
  doc/figures/srf_bank_route.png is this bank; sign-off's extraction and
  the views followed (worst margins that the OCV tables add at ideal
  transitions, setup / hold, rise: slow 47.2 / 28.5 ps, typical 36.4 /
  21.7 ps, fast 32.7 / 19.2 ps);
- signoff-38, ``signoff run signoff/srf_bank.toml`` on that bank (no
  ``--record``, its own folder; 04:45 to 05:02, beside the hub's repair
  and a CI trial): **``SIGNOFF PASS srf_bank``**, 29 checks pass, setup
  +26.0 ps, hold +9.7 ps (signoff-32 on close-14's bank: +18.3 ps,
  +10.0 ps);
- hub: the repair's routing found a pin without access point at its first
  attempt (DRT-1231, ``piece_q[2]``'s scan input in ``g_chan[2]``'s
  outbound lane 3), added that net, and ran again (269 nets); that second
  attempt was stopped by hand at 05:11, in its pass 2 (counted from 0),
  to close the record, so the hub's repair stage starts again from its
  unrepaired
  route (5_route_unrepaired.odb) on the next ``make``; its final database,
  the top's back end and ``make signoff`` did not run.
- the top's synthesis ran beside them, and again on 277bae5's constraints
  (top-synth, 40 seconds).

Under ``-j2`` ORFS's sub-make started the fill stage beside the hub's
detailed route (``do-5_3_fillcell``, 00:09), which stopped at once for want
of 5_2_route.odb; the route recipe would have failed when its detailed
route ended. The make processes were stopped with ``kill -9`` at 00:40,
leaving both detailed routes running (their openroad processes and
ORFS's flow.sh, which renames the log when the stage ends). A scratch
makefile that includes the project's Makefile then runs the rest of each
partition's route recipe as the recipe does (``do-5_3_fillcell do-5_route
do-5_route.sdc`` on the same thread count, then ``route.done``), each
partition's views on a make of its own, and then ``make signoff``.
cb1147c gives every ORFS call ``-j1``, so ``make -j`` no longer does this.
