===========================================================
close-2: converged partition routes and repair after routing
===========================================================

Both partitions were routed in detail from close-1's global routes
(commit 3a9b1ed inputs), side by side at a pinned six threads each, with
nothing heavy beside them but a CI run and scratch trials at one to three
threads. The repair stage after routing (``eco.done``) then ran on each
routed database, followed by the final report, the GDS and the views.

Detailed routing
================

.. list-table::
   :header-rows: 1

   * - Pass
     - Bank faults
     - Hub faults
   * - 0
     - 8,933
     - 11,824
   * - 1
     - 1,059
     - 1,192
   * - 2
     - 604
     - 703
   * - 3
     - 13
     - 18
   * - 4 to 6
     - 4, 4, 2
     - 2, 1, 1
   * - last
     - 2 (pass 64)
     - 0
   * - Wall time, peak memory
     - 3 h 41 min, 14.1 GB
     - 2 h 25 min, 13.6 GB

The hub's route converged. The bank's kept two M4 spacing faults to the end
of its 64 passes, both at the seam of an SRAM column:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_sram0_west.u_macro net:rdata0_east\[0\]
     bbox = (17.6680, 86.1600) - (17.6920, 86.2080) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_sram1_west.u_macro net:rdata1_east\[0\]
     bbox = (83.2880, 86.1600) - (83.3120, 86.2080) on Layer M4

``flow/scripts/bank_macros.tcl`` abuts the upper SRAM of each column on the
lower one. The upper SRAM's lowest read pin then lies 48 nm above the lower
one's obstruction, and no wire can leave that pin on M4 without a spacing
fault. The cause is in the floorplan, so the router cannot mend it; a seam
of two rows between the SRAMs of a column is the change for the bank's next
run, which starts from its floorplan.

Repair after routing
====================

The stage was run on both routed databases. Three faults of the stage
itself came to light on the way, each mended in the script before the run
that is recorded:

- Slew. Repaired on estimates to 311.9 ps at worst, four of the hub's
  repaired nets came out at up to 350.3 ps once routed and extracted.
  Repair now aims 20% under the limit.
- Slew and hold left over. Setup repair and the hold buffers left 16 slew
  misses in the bank, and its first hold round stopped at -0.1 ps on an
  SRAM input (RSZ-0064). Slew and hold are repaired a second time.
- Faults against held wires. In the hub, two new buffer nets shorted on M2
  against wires that the stage holds fixed (a clock net among them), and the
  router spent 64 passes on them. The routing step now stops after 16 passes,
  adds the held nets that the faults name to the changed nets, and runs
  again. The hub's second attempt routed its 288 nets with no fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hub, routed
     - Hub, repaired and routed
   * - Setup slack, slow corner (ps)
     - +37.2
     - +10.9
   * - Hold slack, fast corner (ps)
     - +2.7
     - +9.7
   * - Pins over the 320 ps slew limit
     - 479 (worst 467.6 ps)
     - 0 (worst 278.3 ps)
   * - Router faults
     - 0
     - 0 (288 nets routed, 22.3 minutes on the second attempt)
   * - Register clock, latest / mean (ps)
     - 313.0 / 284.9
     - 312.4 / 284.6

Figures are the stage's own timing on extracted parasitics in the sign-off
modes, from the stage at commit 535b15e. The second slew and hold round took
15 ps of the hub's setup slack.

On the bank the stage showed a fourth fault. The hold buffers (HB cells) were
allowed for every repair step, so slew repair took HB1xp67 as wire buffers of
120 to 160 ps each, and the bank's setup after its second slew round fell
from +10.1 to -61.7 ps (estimated). They are now allowed only in the hold
rounds (fa82743), which gives the bank, repaired and before routing, setup
+10.2 ps, hold +10.0 ps and no slew pin (worst 255.1 ps), from setup -54.6 ps
(TNS -1,029 ps), hold -8.5 ps and 223 slew pins (worst 421.2 ps) as routed.
The bank's repaired nets were not routed to the end in this pass, since its
floorplan changes next.

Sign-off run of the hub (signoff-3)
===================================

``signoff run signoff/srf_hub.toml --record`` ran on the repaired hub
(stage at 535b15e): SIGNOFF FAIL, 20 checks pass. slack, lvs, electrical,
gatesim and record failed only because their pending rows from signoff-1
no longer had a miss under them; the rows are removed. What is left:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause, as far as read
   * - routing
     - 6 nets on M7 or V7 above the partition's M6; 15 end-of-line faults
       on M2 and M4 (``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``)
     - The repair's router reads the design from DEF, which lost the
       floorplan's layer range (mended in 8556a09). Some end-of-line faults
       involve nets that the repair added; the rest are not yet traced.
   * - drc
     - 31 markers on 36 of 119 windows: M2 and M3 corner-to-corner spacing
       (8 and 21), M4 spacing (2)
     - New since signoff-1; not yet traced. The M4 pair lies at an
       end-of-line fault above.
   * - clocks
     - clock slew 63.2 ps against 60 ps at the typical corner on 2 of 7,357
       register clock pins
     - Not read yet. The repair's second routing attempt rerouted a clock net
       that held two of its shorts.

The routed hub is 49.7% full (final report), inside its band of 49 to 50%,
with setup +10.9 ps and hold +9.7 ps in the stage's own timing. The flow's
stock final report printed setup -287.8 ps at the slow corner on the same
database, while a plain timing run of the final database and SPEF in the
functional constraints shows +51.9 ps with ideal clocks; the difference was
not read further. Sign-off's slack check passes. runs/signoff.csv holds the
25 figures that this run recorded.

Not done
========

- The hub's repair with the layer range held, and a new sign-off run.
- The bank's route on its new floorplan (two rows of seam between the SRAMs
  of a column), then its repair, final report, views and sign-off run.
- The top, which waits for both partitions' routed views.
