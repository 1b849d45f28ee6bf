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
are the port zones.

## Status

The RTL, testbench, models and constraints are complete at full size. Every
level is synthesized and placed on its designed floorplan, with scan chains
stitched through all levels, and has a clock tree and a global route.
Detailed routing, GDS and the full sign-off runs are not done yet, so **the
design is not signed off**. Only a `SIGNOFF PASS`
from the `signoff` command counts as sign-off.

Each figure below names its run and the commit that the run was made on;
runs/ holds a record of each. place-1 was first made on 44facb6 and made again
on 72fa358 with the same figures. Setup is at the slow corner and hold at the
fast corner, with 5% OCV and the specification's uncertainty, and clocks are
ideal at placement.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock | 937.5 MHz (1,066.7 ps) | placed setup WNS, slow corner: bank -8.2 ps, hub +125.1 ps, top -10.2 ps | place-1 (72fa358), place-2 (69fede5) |
| Placed setup within 5% of the period | 53 ps | met at every level (worst 10.2 ps short, top) | place-1 (72fa358), place-2 (69fede5) |
| Cells as placed (estimate) | bank 20,000, hub 19,000, top 12,000 own | bank 22,087, hub 32,631 (72% over, see the plan's Sizing section), top 11,024 | place-1 (72fa358), place-2 (69fede5) |
| Stream-buffer depth | 2 or 3 | 2 | place-1 (72fa358) |
| Utilization | bank 52%, hub 50% | placed: bank 47.7%, hub 46.5%; after the clock tree: bank 49.1%, hub 51.4% (over) | place-1 (72fa358), grt-1 (1c9709d) |
| SLVT share | at most 25% of cells | bank 6.2%, hub 16.7%, top 5.0% (placed) | place-1 (72fa358), place-2 (69fede5) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | srf 27 / 18, srf_hub 28 / 16, srf_bank 30 / 20 | mutants-2 (4314a73) |
| Cluster stall cycles after the first row | 0 | 0 | bench-3 (4314a73) |
| Memory stall cycles | 0 | 0 | bench-3 (4314a73) |
| Stream bandwidth, 4 cluster streams and one memory stream | 768 bits per cycle | 768 | bench-3 (4314a73) |
| Bank busy share at that load | 75% | 75.16% | bench-3 (4314a73) |
| Insertion delay, skew | 595 ps core, 714 ps control, 100 ps | estimated at global route, slow corner: core_clk 580.3 ps at the latest top register, ctl_clk 535.7 ps, spread over all levels 105.7 ps (over); not yet measured by the project's own script | top-grt-1 (b5cccf1) |
| Static IR drop | 2% per rail | not measured (not routed) | none |
| Routing layers | partitions M1 to M6, top M1 to M7 | set in the flows, checked on the placed partitions | place-1 (72fa358) |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst), interface specification (doc/interface.rst),
  integration notes and the review table (doc/design_review.rst).
- The Murphi models of the credit protocol and the grant pipeline (`make model`).
- The full RTL, the self-checking testbench and its reference model.
- Constraints by mode and clock at every level, and every level placed.
- `signoff run --early` passes (`SIGNOFF PARTIAL`, its best verdict) on every
  level's placed database.
- Mutants and coverage pass at every level (`signoff run --only
  lock,design,bench,coverage,mutants`), and run in CI.
- The four-state reset simulation passes on the RTL and fails on its fault
  case; the scan shift and SLVT share checks pass on the placed partitions.

Open, each with its figure in runs/, and the measured misses also in signoff/pending:
- Detailed routing, GDS and the full `signoff run` in both modes at every
  level. The first detailed routes of the partitions did not converge (run
  grt-1); the global routes were redone with M2 and M3 kept for pin access
  (run grt-2, bank setup -20.9 ps at global route). The hub's detailed route
  from grt-2 still left 15,081 faults after its first pass, mostly on M2 next
  to cell pins, so the next change is to the placement around them.
- The top's detailed routing. Its clock tree is balanced to the partitions'
  internal delay and it routes globally with no overflow (run top-grt-1,
  setup -4.0 ps), but its own spread (73.5 ps) and port registers (+49.2 ps
  from its mean) are over their budgets. The revision B network route on the
  revision A floorplan is not tried yet.
- The bank's insertion delay and skew are over their planned shares, and the
  hub's utilization after the clock tree is 51.4% against 50% (run grt-1).
- The flat timing, clock tree and IR split scripts have not run on routed
  levels, and the scan shift has not run on the top.
- RTL freeze, and revision B (the ECO).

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

## Building and testing

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs `make ci`: the function checks with coverage and mutants of every
level, the four-state reset simulation and its fault case, the flow of both
partitions through placement and of the top through synthesis, the
placed-design and floorplan checks with the floorplan check's fault case, and
`signoff run --early` on every level.

Other targets:

| Command | What it does |
|---|---|
| `make bank`, `make hub` | synthesis, floorplan and placement of a partition in build/LEVEL |
| `make top` | the partitions' abstracts, then the top through placement |
| `make checks`, `make checks-faults` | the project's own checks, and each on its bad input |
| `make bank-route`, `make hub-route` | a partition's clock tree, routing and GDS |
| `make top-grt` | the top's clock tree and global route on the partitions' clock tree views |
| `make bench` | the design checks and the testbench through `signoff` |
| `bash tb/run.sh [TEST ...]` | the testbench alone, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make early` | `signoff run --early` on the placed partitions |
| `make signoff` | every level and `signoff run` on each |

Runs use four threads (`CORES=4`). A stage is redone when the content of its
inputs changes, and the thread count is part of those inputs, since runs
repeat exactly only at a fixed count. Make build/ a link to a folder outside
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
