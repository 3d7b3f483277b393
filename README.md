# Palatka-CGRA

Palatka-CGRA is one tile of a SmartNIC's packet-processing array, built on
ASAP7 under a yield-approved cell list at 850 MHz. The tile `cgra_tile` takes
128-byte packet headers from the parser on a 256-bit AXI4-Stream, hashes each
flow and looks up its context in a 2048x39 flow table, buffers the header in
four 256x128 SRAMs, and hands it to one of four copies of the hardened
partition `cgra_cluster`. A cluster rewrites the header with compute PEs,
four memory PEs (a 256x64 SRAM each) and a 16-port Benes switch, and the
tile returns it with 32 bits of action metadata on a second 256-bit stream.
Configuration arrives over APB.

![Routed tile: four clusters in two columns around the spine](runs/tile_n8_route.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking, derived sizes and the outline is
[doc/plan.rst](doc/plan.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## State

First full pass: both levels at N_CPE = 8 from RTL to GDS, with the clock
trees, routing, the cluster's views and `signoff run` whole at both levels.
Neither level is signed off. RTL freeze is declared at commit e1ae0b2 (doc/plan.rst,
Outline and RTL freeze). The routed figures come from the runs cluster_n8_route
(commit d7dcfdf) and tile_n8_route (commit bbfdd32), and the sign-off lines
from the whole runs on those databases: SIGNOFF OPEN for `cgra_cluster` (24
checks passed; open: routing, slack, electrical) and SIGNOFF OPEN for
`cgra_tile` (21 passed; open: bench, coverage, mutants, gatesim, routing,
slack, electrical, levels). Every miss stands in
[signoff/pending](signoff/pending) with its figure, and runs/signoff.csv holds
the recorded figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 4.0 cycles per header (212.5 Mpps) | 4.00 | bench `workload` |
| Throughput, full SRAM budget early and late | 4.0 cycles per header | 7.19 (open, three attempts missed) | bench `budget`, bench_budget_outbox_window |
| Core clock, cluster | 850 MHz at SS with OCV, hold at FF | setup +68.7 ps; hold -5.5 ps on 9 endpoints | cluster_n8_route, sign-off |
| Core clock, tile | 850 MHz at SS with OCV, hold at FF | setup -78 ps on 6 scan_in paths in func mode; hold -8.1 ps (func), -13.0 ps (shift) | tile_n8_route, sign-off |
| Compute PEs per cluster | 8 to 12, nearest 25,000 cells | 8 (43,552 cells at synthesis, 47,342 routed) | cluster_n8_place, cluster_n8_route |
| Instances of the top | about 12,000 | 33,245 routed (four cluster copies and five SRAMs among them) | tile_n8_route |
| Cluster utilization | 54% at the start | 53.9% placed, 57.9% routed | scripts/utilization.py |
| Top utilization | 52% at the start | 51.6% placed, 55.0% routed, of its own area | scripts/utilization.py |
| Top outline | about 1.3 to 1, long edge south | 346.19 x 263.79 um (1.31 to 1) | tile_n8_route |
| Channels between clusters | at most 12 um | 12.0 um | scripts/check_floorplan.py |
| SLVT share | at most 25% per level | 0% cluster, 1.3% tile | scripts/slvt_share.py |
| Approved list | no instance outside it | 0 outside, both final netlists | scripts/audit_cells.py |
| IR drop | 0.8% cluster, 2.2% top, 3% together | 0.12% cluster, 1.27% tile with each cluster's 19.56 mW, 1.39% together | sign-off |
| Coverage | 90% of lines and branches | cluster 100% and 100%; tile 100% and 99.7% without the budget run | sign-off, coverage_without_budget |
| Mutants | 26 of 30, 14 of 20 | cluster bars met; tile 30/30 and 18/20 without the budget run | sign-off, coverage_without_budget |
| Scan shift, every chain | flush and random patterns through the final netlists | pass: 6 chains in the cluster, 31 at the tile, at most 1,348 flops | scripts/scan_shift.py |
| Four-state reset | no control output unknown after reset | pass at both levels, netlist and RTL | scripts/reset_x.py |
| Flat timing across the hierarchy | setup at SS, hold at FF | setup -66.2 ps, hold -46.6 ps; 194 paths out of two clusters miss hold by up to 21 ps | scripts/flat_timing.py, tile_n8_route |
| Sign-off | SIGNOFF PASS at both levels | not signed off: misses in signoff/pending | `make signoff` |

## Use

The tools are those of the machine image: OpenROAD-flow-scripts with the
asap7 platform, Yosys with read_slang, Verilator, OpenROAD, KLayout and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make model` | Model self-test, then rewrites the vectors in tests/cases |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make coverage` | Bench and coverage at both levels, and the cluster's mutants |
| `make check` | Both levels through global placement, the approved-list audit, the floorplan and scan check, early sign-off, and the bad cases of our own checks |
| `make ci` | The test command: vectors up to date, `make coverage`, then `make check` |
| `make signoff` | Both levels to GDS, `signoff run` at each, and our own checks of the final layouts |

`make ci` is the test command that `.ci/run` calls. `make signoff` runs for
hours and stays outside CI.

Our own checks cover what `signoff` does not measure: the approved-list audit
(scripts/audit_cells.py), the SLVT share, utilization, insertion delay and
skew of both trees in each mode and corner (scripts/clock_tree_report.py),
flat timing across the hierarchy with each copy's parasitics
(scripts/flat_timing.py), a scan shift simulation through every chain of both
final netlists (scripts/scan_shift.py), and a four-state reset simulation in
Icarus (scripts/reset_x.py). Each has a bad case under tests/cases that CI
requires it to reject.

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure. The
main ones: the budget run at 7.19 cycles per header, which also stops the
tile's coverage and mutants checks (their figures without it are in the
table); a few ps of hold at SRAM inputs at both levels and 6 scan_in paths at
the tile; slew on the tile's unbuffered test_mode net and the dispatch bus;
one router marker at each level. The flow now keeps hold and slew margins
ahead of routing (runs/cluster_n8_route.rst), which no routed run has used
yet. The tile's levels check stays open until the cluster's own run passes.

The cluster's bench list takes every run of the tile's bench except `budget`,
so that its mutants can run. The budget run stays in the tile's list as a
listed miss.

The `cells` figure of the locked limits is 50,000 for the cluster and 24,000
for the top, twice the requirements' estimates of 25,000 and 12,000. The
design is sized against the requirements' figures.
