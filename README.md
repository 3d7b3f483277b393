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

![Routed tile of the third pass: four clusters in two columns around the spine](runs/signoff_pass3_tile.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking, derived sizes and the outline is
[doc/plan.rst](doc/plan.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## State

Fourth pass (record runs/signoff_pass4.rst): both levels are being rebuilt
from the checkout on a new machine, with the flow's changes since the third
pass (below). The steps of `make signoff` ran one by one in one build area,
not as one `make signoff` on a clean clone.

`cgra_cluster` is **SIGNOFF PASS** on the fourth pass (27 checks passed;
setup +46.3 ps, hold +3.1 ps, no router marker; sign-off at commit 260a10e).
It was placed at commit 088e3d2, routed at 52f37b8 in 3 h 30 min on 8
threads, and filled at 260a10e: the fill step, with the repair on the routed
database, stopped twice on a pin without an access point (DRT-1231, an inbox
row register's scan enable and an outbox slice register's D pin), and passed
on its third attempt with both nets routed again from the start (188 hold
buffers, router markers 1,573 to none in seven iterations, 2 h 39 min). Its
views were then written one corner a session. Our own checks of the
cluster alone pass (audit, SLVT share, utilization, scan shift, four-state
reset); flat timing needs the tile.

`cgra_tile` has been rebuilt from synthesis on those views through global
routing (no overflow after 10 rounds with M6 at 10%; after the repair,
setup -13.3 ps on a scan_in port that the flow times 50 ps tighter than
sign-off, hold +3.35 ps on the flow's figures), and its detailed routing was
stopped after its first optimization iteration (1,738 violations), since a
probe of that database found the scan wires to the two south clusters at
up to 433 ps of slew at the cluster pins (Open items). With the placement
hook that now keeps a buffer on each of those wires, the tile was rebuilt
to global route: the slew is within limits, and setup on one of those scan
inputs is 11.2 ps short in sign-off's terms. The tile's fill step, its sign-off,
our own checks of the tile and flat timing have not run on the fourth pass,
so the tile's figures in the table below are still the third pass's.

Third pass (record runs/signoff_pass3.rst), the tile's latest sign-off:
`cgra_tile` is SIGNOFF OPEN (24 checks passed; setup +24.4 ps, hold +2.4
ps): open are the budget run, which fails the bench, coverage, mutants and
gate-level checks, and slew on 9 pins. Those steps ran one by one in an
existing build area, from the flow as of commit 7dbb3e2. RTL freeze is
declared at commit e1ae0b2 (doc/plan.rst, Outline and RTL freeze). Every
miss stands in [signoff/pending](signoff/pending) with its figure, and
runs/signoff.csv holds the recorded figures (the cluster's from the fourth
pass, the tile's from the third).

Since the third pass the cluster's timing views and the tile's flow have
changed (records tile_views_trials, tile_grt_pass4_trials and
mutants_cluster_regs): the views leave out the SDC's driving cell, which
`set_drive 0` had not taken away, find setup at 250 ps of input slew and
hold each data input to 250 ps; the cluster's scan stitching puts the
scan_in and scan_out port buffers beside their pins; the tile's placement
reads the SDC again after the scan swap, and runs without the placer's
routability rounds, which stopped with GPL-0305 once in CI and once in a
trial; the tile's global routing keeps 10% on M6 instead of 25%, since over
the header SRAMs M6 is the only horizontal layer and at 25% the overflow
rounds rerouted clock nets there, which read hold 174 ps short; the tile's
repair after global routing keeps 25% of slew in hand; and the regs run now
catches the cluster's seven surviving mutants.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 4.0 cycles per header (212.5 Mpps) | 4.00 | bench `workload` |
| Throughput, full SRAM budget early and late | 4.0 cycles per header | 7.19 (open, three attempts missed) | bench `budget`, bench_budget_outbox_window |
| Core clock, cluster | 850 MHz at SS with OCV, hold at FF | setup +46.3 ps, hold +3.1 ps | signoff_pass4, sign-off |
| Core clock, tile | 850 MHz at SS with OCV, hold at FF | setup +24.4 ps, hold +2.4 ps | signoff_pass3, sign-off |
| Compute PEs per cluster | 8 to 12, nearest 25,000 cells | 8 (43,552 cells at synthesis, 48,092 routed) | cluster_n8_place, signoff_pass4 |
| Instances of the top | about 12,000 | 33,582 routed (four cluster copies and five SRAMs among them) | signoff_pass3 |
| Cluster utilization | 54% at the start | 53.9% placed, 58.4% routed | scripts/utilization.py, signoff_pass4 |
| Top utilization | 52% at the start | 51.6% placed, 55.2% routed, of its own area | scripts/utilization.py, signoff_pass3 |
| Top outline | about 1.3 to 1, long edge south | 346.19 x 263.79 um (1.31 to 1) | signoff_pass2 |
| Channels between clusters | at most 12 um | 12.0 um | scripts/check_floorplan.py |
| SLVT share | at most 25% per level | 0% cluster (signoff_pass4), 1.4% tile (signoff_pass3) | scripts/slvt_share.py |
| Approved list | no instance outside it | 0 outside, both final netlists (cluster signoff_pass4, tile signoff_pass3) | scripts/audit_cells.py |
| Clock balance, tile against clusters | clusters' registers at the tile's mean | -9.1 to +8.1 ps at SS (-18.2 to +52.7 ps on the second pass) | scripts/clock_tree_report.py, signoff_pass3 |
| Port-register skew | within 58.8 ps of the mean at every corner | pass at both levels (cluster 42.2 ps, signoff_pass4; tile signoff_pass3) | sign-off |
| Slew | 320 ps | cluster passes (signoff_pass4); tile 9 pins at SS up to 331.5 ps (signoff_pass3; 123 up to 412 ps on the second pass) | sign-off |
| IR drop | 0.8% cluster, 2.2% top, 3% together | 0.202% cluster (signoff_pass4); 1.65% tile with each cluster's 19.48 mW (signoff_pass3) | sign-off |
| Coverage | 90% of lines and branches | cluster 100% and 100% (signoff_pass4); tile 100% and 99.7% without the budget run | sign-off, coverage_without_budget |
| Mutants | 26 of 30, 14 of 20 | cluster 30 of 30 and 20 of 20 (signoff_pass4, one more set aside by rule); tile 30/30 and 18/20 without the budget run | sign-off, mutants_cluster_regs, coverage_without_budget |
| Scan shift, every chain | flush and random patterns through the final netlists | pass: 6 chains in the cluster (signoff_pass4), 31 at the tile (signoff_pass3), at most 1,348 flops | scripts/scan_shift.py |
| Four-state reset | no control output unknown after reset | pass: cluster netlist (signoff_pass4); both levels, netlist and RTL (signoff_pass3) | scripts/reset_x.py |
| Flat timing across the hierarchy | setup at SS, hold at FF | setup -59.8 ps (scan_in[20] into u_cluster2, func mode); across the cluster edges setup +70.3 ps, hold -3.6 ps on 33 paths out of u_cluster1 | scripts/flat_timing.py, signoff_pass3 |
| Sign-off | SIGNOFF PASS at both levels | cluster SIGNOFF PASS (signoff_pass4); tile not signed off (signoff_pass3), misses in signoff/pending | `signoff run` |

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
tile's coverage, mutants and gate-level budget checks (their figures without
it are in the table); and slew at the tile, 9 pins on the dispatch bus at SS
up to 331.5 ps against 320, where one INVx4 drives each header bit to the
pins of all four clusters and the repair on the routed database resized the
drivers but did not buffer those nets.

Our own flat timing fails in two ways. Across the cluster edges, hold is
3.6 ps short on 33 paths from u_cluster1's output registers to u_egress, and
0.2 ps on one path out of u_cluster2, where sign-off of the tile on the
cluster's views passes; the flow keeps 20 ps more hold at those tile
registers, and flat timing reads more than that. Setup is 59.8 ps short in
func mode from scan_in[20] into u_cluster2: the tile's wire reaches the
cluster pin at 253 ps of slew, and the hold buffer that the cluster's ECO
put at that input (HB4xp67) takes 267 ps at that slew, while the cluster's
view was found at its driving cell's edge of about 11 ps. The flow's 50 ps
of extra budget on the scan_in ports did not cover it. The check now counts the tile's port
budgets from the mean of the tile's own registers, as sign-off does; before,
it counted them from a register inside a cluster and read hold on the
stream inputs 17.9 ps short (runs/signoff_pass3.rst).

The fourth pass's tile, at global route, left the wires from the north
edge's scan ports to the two south clusters unbuffered over about 245 um of
spine: u_cluster2/scan_in[5] read 433 ps and u_cluster0/scan_in[1] 280 ps
of slew, against 250 ps in the views and 320 ps in the specification
(record signoff_pass4, read by a probe, not by sign-off). Placement had
buffered every one of those wires near the gap between the cluster rows,
and the tree step's setup repair took three buffers out on each south
cluster. The tile's detail-placement hook now keeps those buffers with
dont-touch, or adds one in the gap; a trial of global routing with the
buffers in read 70.7 ps at that pin, but two pins in the header buffer
over 320 ps (up to 536 ps at u_header_buffer/place8414/A), which the
build's own global route did not have; they are to be read again on the
rebuild. Rebuilt with the hook to global route, the tile reads 84.5 ps at
that pin, but its setup is now 11.2 ps short in sign-off's terms (-61.2 ps
with the flow's margin), since the kept buffer is placement's BUFx5, which
dont-touch keeps repair from sizing; sizing it to BUFx12f in the hook, as in
trial D (+32.7 ps), is the next step and has not been tried.

The seven mutants that survived the cluster's check on the third pass are
now caught by the regs run (30 of 30 and 20 of 20, record
mutants_cluster_regs). One of them (the outbox's slice flag) is caught by two
headers only, so a change of the RTL's timing could hide it again.

The next steps: the kept scan buffers sized to BUFx12f in the tile's
detail-placement hook, and the tile rebuilt from synthesis
(`rm -rf build/flow/cgra_tile`, since the flow's make does not see a
changed hook), judged at global route for the scan wires' slew and setup;
then the
tile's detailed routing and fill step (`make tile-final tile-final-audit`),
to read whether its detailed routing with M6 at 10% comes clean, whether the
views without the driving cell close the flat setup and hold misses, and the
dispatch-bus slews; then the tile's sign-off with `--record` and our own
checks of both levels (`make own-checks-test own-checks sim-checks`). A
change to the tile's floorplan or placement restarts the tile from that
stage and leaves the cluster as it is. In a new build area the cluster's fill step starts
with an empty list of nets to route again, and may stop on the same two
pins before it passes, about 50 minutes each.

The early views that flow/cgra_tile/cluster_views.sh makes before the
cluster is routed carry no boundary latencies, so the tile's tree stops on
them (cts_balance); the trials wrote them with a scratch copy of views.tcl.
The flow's make reruns global routing whenever the level's
PRE_GLOBAL_ROUTE_TCL is newer than its result, so a change to a hook that
both levels read restarts the routed cluster from global routing; the
tile's layer adjustment is therefore in a hook of its own
(flow/cgra_tile/global_route_pre.tcl).

The routing ECO runs inside the fill step, which `make` runs again when the
step's script, the level's edits or its settings change
(flow/common/stage_inputs.py). Where its router stops on a pin without an
access point, flow/common/finish.sh runs the step again with that pin's net
routed from the start. Any other hook script that changes does not rerun its
stage, since the flow's make does not see it: clean that stage's results by
hand.

The cluster's bench list takes every run of the tile's bench except `budget`,
so that its mutants can run. The budget run stays in the tile's list as a
listed miss.

The `cells` figure of the locked limits is 50,000 for the cluster and 24,000
for the top, twice the requirements' estimates of 25,000 and 12,000. The
design is sized against the requirements' figures.
