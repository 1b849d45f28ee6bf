=====================================
place-2: first placement of the top
=====================================

The top was synthesized with the partitions as black boxes and placed on the
L-shaped outline with abstracts of the placed partitions (place-1), one timing
view per corner. Clocks are ideal and no timing repair has run. The partitions
were rebuilt in the same session at commit 72fa358 and gave exactly the
figures of place-1.

The first placement (no scan at the top) came to 10,099 cells and missed
setup by 36.1 ps on the grant trunk to ``u_bank3``. The top's flops were then
swapped for scan flops, and the chains stitched after global placement,
through the partitions in turn (``flow/srf/scan_stitch.tcl``). That placement
missed by 228.7 ps, on the scan net from ``u_bank3/scan_out[5]`` to
``u_hub/scan_in[5]``:

::

     1  108.65  400.50  292.79  292.79 ^ u_bank3/scan_out[5] (srf_bank)
               2634.68  860.92 1153.71 ^ u_hub/scan_in[5] (srf_hub)

The net runs 400 um from the arm's east end to the foot with no buffer. The
partitions' timing views carry no transition limit, so repair saw no fault on a
net between two partitions. The top's constraints now set the standard cells'
limit of 320 ps on the whole design, and the chains start at the hub and run
east through the banks in order, so that each hop between partitions is one
channel wide.

.. list-table::
   :header-rows: 1

   * - Figure
     - No scan
     - Scan, bank 3 to hub
     - Scan, hub first, transition limit
   * - Own cells, taps and endcaps excluded
     - 10,099
     - 10,605
     - 11,024
   * - Cell area (um2)
     - 1,247.5
     - 1,443.8
     - 1,496.8
   * - SLVT share
     - 5.5%
     - 5.2%
     - 5.0%
   * - Setup WNS, slow corner (ps)
     - -36.1
     - -228.7
     - -10.2
   * - Hold WNS, fast corner (ps)
     - -5.1
     - -0.2
     - -0.4

The last placement misses by 10.2 ps from ``u_arbiter.grant_slot[2]`` to
``u_bank3/grant_slot[2]``, through three buffers over 350 um. The bank's view
takes 680.6 ps of setup at that pin, its own path from the pin to the SRAM.
The arbiter loop, from ``u_bank3/req[4]`` to the grant register, has 184.5 ps
to spare. The hold misses (0.4 ps on ``cmd_data[24]``, 5.0 ps on
``scan_in[8]``) are left to hold repair after the clock tree.

The top's own cells are 11,024 against an estimate of 12,000. They fill 2.6%
of the top's rows, since the spine is sized by its wires.

The top's stitching script of this run removed only the buffer behind each
tied scan output and left nine TIELO cells with dangling nets, which the
11,024 cells include. Commit a91b3da makes it remove them, as the partitions'
script does; the top was not placed again.
