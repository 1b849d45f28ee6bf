===========================================================
clock-3: gate groups, free-register groups and a port trunk
===========================================================

The third attempt at the partitions' clock budgets (insertion at most 280 ps
and skew at most 40 ps inside a partition, at the slow corner) ran the clock
tree stage on copies of close-1's placed bank and hub, in scratch folders, at
one thread a run. The two earlier attempts (close-1) met the insertion but
not the skew. Figures are the flow's estimates with the fitted layer RC, after
the tree hook's repair.

The structure tried has three parts, each aimed at one cause read in close-1:

- Before the tree, every clock gate whose registers spread over more than
  30 um is cloned, one clone per group of registers (same enable, test
  enable and clock), so that each gate's leaf tree is local.
- The ungated registers go behind one BUFx12 for every 40, in place of the
  six delay buffers that the tree builder put at their root.
- After the tree, a BUFx24 at the clock port drives the wire to the root,
  and three rounds balance each gate or group to the registers' mean, adding
  a buffer ahead of an early group or bypassing the builder's delay buffer
  ahead of a late one.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Bank, close-1
     - Bank, clock-3
     - Hub, close-1
     - Hub, clock-3
   * - Register clock min / mean / max (ps)
     - 299.6 / 324.5 / 345.6
     - 290.2 / 301.9 / 313.8
     - 259.7 / 280.6 / 302.9
     - 244.1 / 256.4 / 273.0
   * - Spread (ps)
     - 46.0
     - 23.6
     - 43.2
     - 28.9
   * - Port registers, farthest from the mean (ps)
     - -24.9
     - +11.9
     - +22.3
     - -12.3
   * - Setup / hold slack after repair (ps)
     - +9.1 / +9.6
     - +7.1 / +9.2
     - +10.6 / +10.0
     - +10.1 / +10.0
   * - Hold buffers
     - 221
     - 712
     - 1,986
     - 2,025
   * - Clock gates
     - 98
     - 393
     - 46
     - 191
   * - Utilization
     - 51.3%
     - 52.6%
     - 49.3%
     - 50.0%

The hub meets both budgets. The bank meets the skew but stays 21.9 ps over
the insertion share: its trunk still drives 39 ps of wire to the root at the
registers' centre, the root cell takes 39 ps, and a register is 8 or 9 stages
deep. Its utilization after the tree rises over the 52% target, and it takes
three times the hold buffers, for a cause not yet read.

What did not work:

- A trunk at the port before the tree (bank): the builder padded every gated
  branch by about 140 ps (mean 464.2 ps, spread 91.6 ps).
- Free-register groups alone (bank): 316.1 ps mean, 40.1 ps spread.
- Driving small groups straight from the gate (hub, groups up to 32 or 64
  registers): spread 52.4 and 72.6 ps, since the large groups stay late and
  balancing can only slow the early ones.

Not run: global and detailed routing, extraction and sign-off on either
structure; clock slew and capacitance limits on the new nets; equivalence and
scan with the cloned gates. The change is not in the flow. Taking it means
running both partitions again from their clock tree, which the routes of this
pass did not wait for. Sizing the gates and buffers to their load and a
repeater halfway along the bank's trunk are the steps not yet tried for the
bank's last 22 ps.
