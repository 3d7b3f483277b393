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

![Routed tile of the second pass: four clusters in two columns around the spine](runs/signoff_pass2_tile.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking, derived sizes and the outline is
[doc/plan.rst](doc/plan.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## State

Second full pass: `make signoff` on a clean clone rebuilt both levels at
N_CPE = 8 from RTL to GDS, ran `signoff run` whole at each and our own checks
of the final layouts (record runs/signoff_pass2.rst; cluster built at commit
fd0e1aa, tile and checks at 1c5b8a1, no cluster input changed between them).
Neither level is signed off. `cgra_cluster` is SIGNOFF OPEN (25 checks
passed; open: routing, two M1 router markers, and slack, hold at most 1.8 ps
short on two scan inputs). `cgra_tile` was SIGNOFF FAIL in `make signoff`
(19 passed) and SIGNOFF OPEN in the recording run on the same database once
its new misses stood in the pending list (signoff_pass2). RTL freeze is
declared at commit e1ae0b2 (doc/plan.rst, Outline and RTL freeze). Every miss
stands in [signoff/pending](signoff/pending) with its figure, and
runs/signoff.csv holds the recorded figures.

Since the second pass, a repair on the routed database ahead of fill has
been written for both levels (flow/common/route_eco.tcl, record
runs/route_eco_trials.rst). At the cluster, three runs in the flow stopped
in the router's third iteration on a pin without an access point (DRT-1231
at u_out_meta.q[9] SI), so the cluster's flow runs without it and the
cluster stays as on the second pass; a fourth trial that also routed that
pin's net again got past it and ended with the second pass's two M1 markers.
At the tile, a trial on a copy of the second pass's routed database routed
clean but did not close hold, slew or the skid rows' skew; the tile's flow
now includes the step and two SDC changes (scan_out timed at the clk period,
the scan_in ports 50 ps tighter), but the tile has not been rebuilt with
them. Every figure in the table below is still the second pass's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 4.0 cycles per header (212.5 Mpps) | 4.00 | bench `workload` |
| Throughput, full SRAM budget early and late | 4.0 cycles per header | 7.19 (open, three attempts missed) | bench `budget`, bench_budget_outbox_window |
| Core clock, cluster | 850 MHz at SS with OCV, hold at FF | setup +37.1 ps; hold -1.8 ps (TT), -0.8 ps (FF) on 1 or 2 scan inputs | signoff_pass2, sign-off |
| Core clock, tile | 850 MHz at SS with OCV, hold at FF | setup -5.7 ps (one scan_out path in func mode); hold -10.9 ps on 32 ingress skid-row inputs | signoff_pass2, sign-off |
| Compute PEs per cluster | 8 to 12, nearest 25,000 cells | 8 (43,552 cells at synthesis, 47,830 routed) | cluster_n8_place, signoff_pass2 |
| Instances of the top | about 12,000 | 35,191 routed (four cluster copies and five SRAMs among them) | signoff_pass2 |
| Cluster utilization | 54% at the start | 53.9% placed, 58.2% routed | scripts/utilization.py, signoff_pass2 |
| Top utilization | 52% at the start | 51.6% placed, 55.8% routed, of its own area | scripts/utilization.py, signoff_pass2 |
| Top outline | about 1.3 to 1, long edge south | 346.19 x 263.79 um (1.31 to 1) | signoff_pass2 |
| Channels between clusters | at most 12 um | 12.0 um | scripts/check_floorplan.py |
| SLVT share | at most 25% per level | 0% cluster, 1.3% tile | scripts/slvt_share.py, signoff_pass2 |
| Approved list | no instance outside it | 0 outside, both final netlists | scripts/audit_cells.py, signoff_pass2 |
| Clock balance, tile against clusters | clusters' registers at the tile's mean | -18.2 to +52.7 ps at SS (71 to 118 ps late on the first pass) | scripts/clock_tree_report.py, signoff_pass2 |
| IR drop | 0.8% cluster, 2.2% top, 3% together | 0.13% cluster, 1.65% tile with each cluster's 19.48 mW | sign-off, signoff_pass2 |
| Coverage | 90% of lines and branches | cluster 100% and 100%; tile 100% and 99.7% without the budget run | sign-off, coverage_without_budget |
| Mutants | 26 of 30, 14 of 20 | cluster bars met; tile 30/30 and 18/20 without the budget run | sign-off, coverage_without_budget |
| Scan shift, every chain | flush and random patterns through the final netlists | pass: 6 chains in the cluster, 31 at the tile, at most 1,348 flops | scripts/scan_shift.py, signoff_pass2 |
| Four-state reset | no control output unknown after reset | pass at both levels, netlist and RTL | scripts/reset_x.py, signoff_pass2 |
| Flat timing across the hierarchy | setup at SS, hold at FF | setup -35.7 ps (a scan_in path), hold -10.9 ps; across the cluster edges setup +102.7 ps, hold -2.9 ps on 2 paths | scripts/flat_timing.py, signoff_pass2 |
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
| `make signoff` | Both levels to GDS, `signoff run` at each (its figures written to runs/signoff.csv), and our own checks of the final layouts |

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
table); hold a few ps short at both levels after extraction (two scan inputs
in the cluster, 32 ingress skid-row inputs at the tile); slew over 320 ps on
the dispatch bus to the clusters; the port skew of one ingress skid-row
register behind a row clock gate (77.8 ps against 58.8); one scan_out path
timed at the clk period in func mode; two M1 router markers in the cluster,
where a MAJIxp5 abuts a NAND5xp2, and one M3 corner-spacing marker at the
tile. The tile's levels check stays open until the cluster's own run passes.

The next pass, from runs/signoff_pass2.rst and runs/route_eco_trials.rst:
at the cluster, the routing ECO with the net of any pin that stops the
router (DRT-1231) routed again, and the cause of the two M1 markers read
from the layout, since padding the MAJIxp5 cells in the ECO did not clear
them; at the tile, the delay chain ahead of a late clock
gate trimmed one buffer at a time with the arrival measured again and every
gated row held to the same target, a larger slew margin on the dispatch bus,
the scan_out path repaired in the mode that fails it, and the clock balance
measured again after global routing, where the routed wires to two cluster
pins came out 30 to 50 ps slower than the placement estimate. The routing
ECO runs inside the fill step, which `make` runs again when the step's
script, the tile's edits or its settings change
(flow/common/stage_inputs.py). Any other hook script that changes does not
rerun its stage, since the flow's make does not see it: clean that stage's
results by hand.

The cluster's bench list takes every run of the tile's bench except `budget`,
so that its mutants can run. The budget run stays in the tile's list as a
listed miss.

The `cells` figure of the locked limits is 50,000 for the cluster and 24,000
for the top, twice the requirements' estimates of 25,000 and 12,000. The
design is sized against the requirements' figures.
