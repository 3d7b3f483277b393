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

![Routed tile of the fourth pass: four clusters in two columns around the spine](runs/tile_route_pass4_tile.png)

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

`cgra_tile` has been rebuilt on those views and signed off whole (record
runs/tile_route_pass4.rst): **SIGNOFF FAIL**, 21 checks passed, setup +2.6
ps, hold +2.5 ps, slew and port skew within their limits, DRC and LVS
clean. Its placement hook sizes the buffer on each scan wire to the two
south clusters to BUFx12f and keeps it (the tree step's repair had taken
those buffers out, and the wires reached the cluster pins at up to 433 ps
of slew), and its global route repairs slew once more on the final routes
(header-buffer nets had read up to 691.6 ps after the hold buffers'
rerouting). The tile's steps ran one by one in the fourth pass's build
area, at commits d5622ca (detailed placement and clock tree) and 9035c8a
(global route on, and sign-off). Detailed routing came clean in 1 h 47 min
on 8 threads, the
routing ECO in two rounds (89 hold buffers, 1 h 47 min). The failures: the
12 kept buffers reached sign-off with their supply pins on no net, since
global_connect leaves a dont-touch cell alone, which fails the grid check
and stops the IR-drop count (the hook now ties them first, and the tile has
not been rebuilt since); one register's clock pin reads 123.66 ps of slew
at TT against 60 (review finding F15); and the pending row for the third
pass's slews had nothing left under it (now removed). The budget run stays
open. Our own checks of the tile pass (audit, SLVT share, utilization,
clock trees, scan shift, four-state reset) except flat timing, 0.3 ps short
on one path to scan_out[20].

Third pass (record runs/signoff_pass3.rst): `cgra_tile` was SIGNOFF OPEN (24 checks passed; setup +24.4 ps, hold +2.4
ps): open are the budget run, which fails the bench, coverage, mutants and
gate-level checks, and slew on 9 pins. Those steps ran one by one in an
existing build area, from the flow as of commit 7dbb3e2. RTL freeze is
declared at commit e1ae0b2 (doc/plan.rst, Outline and RTL freeze). Every
miss stands in [signoff/pending](signoff/pending) with its figure, and
runs/signoff.csv holds the recorded figures (both levels' from the fourth
pass).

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
| Core clock, tile | 850 MHz at SS with OCV, hold at FF | setup +2.6 ps (m_axis_tready into u_egress), hold +2.5 ps | tile_route_pass4, sign-off |
| Compute PEs per cluster | 8 to 12, nearest 25,000 cells | 8 (43,552 cells at synthesis, 48,092 routed) | cluster_n8_place, signoff_pass4 |
| Instances of the top | about 12,000 | 34,483 leaf instances in the final netlist (audit); 22,398 cells with buffers and ties aside (sign-off) | tile_route_pass4 |
| Cluster utilization | 54% at the start | 53.9% placed, 58.4% routed | scripts/utilization.py, signoff_pass4 |
| Top utilization | 52% at the start | 51.9% placed, 55.4% routed, of its own area | scripts/utilization.py, tile_route_pass4 |
| Top outline | about 1.3 to 1, long edge south | 346.19 x 263.79 um (1.31 to 1) | signoff_pass2 |
| Channels between clusters | at most 12 um | 12.0 um | scripts/check_floorplan.py |
| SLVT share | at most 25% per level | 0% cluster (signoff_pass4), 1.4% tile (tile_route_pass4) | scripts/slvt_share.py |
| Approved list | no instance outside it | 0 outside, both final netlists (cluster signoff_pass4, tile tile_route_pass4) | scripts/audit_cells.py |
| Clock balance, tile against clusters | clusters' registers at the tile's mean | mean of all cluster registers +57.4 to +99.1 ps after the tile's mean at SS, the boundary registers (by the views' latency) +2.9 to +44.7 ps (-9.1 to +8.1 ps on the third pass, with the driving cell in the views) | scripts/clock_tree_report.py, tile_route_pass4 |
| Port-register skew | within 58.8 ps of the mean at every corner | pass at both levels (cluster 42.2 ps, signoff_pass4; tile 17.1 ps, tile_route_pass4) | sign-off |
| Slew | 320 ps | passes at both levels (cluster signoff_pass4, tile tile_route_pass4; 9 pins up to 331.5 ps at the tile on the third pass) | sign-off |
| IR drop | 0.8% cluster, 2.2% top, 3% together | 0.202% cluster (signoff_pass4); tile not counted on the fourth pass (12 buffers with their supply pins on no net, tile_route_pass4), 1.65% on the third with each cluster's 19.48 mW (signoff_pass3) | sign-off |
| Coverage | 90% of lines and branches | cluster 100% and 100% (signoff_pass4); tile 100% and 99.7% without the budget run | sign-off, coverage_without_budget |
| Mutants | 26 of 30, 14 of 20 | cluster 30 of 30 and 20 of 20 (signoff_pass4, one more set aside by rule); tile 30/30 and 18/20 without the budget run | sign-off, mutants_cluster_regs, coverage_without_budget |
| Scan shift, every chain | flush and random patterns through the final netlists | pass: 6 chains in the cluster (signoff_pass4), 31 at the tile (tile_route_pass4), at most 1,348 flops | scripts/scan_shift.py |
| Four-state reset | no control output unknown after reset | pass: both levels, netlist and RTL (tile_route_pass4) | scripts/reset_x.py |
| Flat timing across the hierarchy | setup at SS, hold at FF | setup -0.3 ps (u_cluster2 to scan_out[20], func mode), hold +2.5 ps; across the cluster edges setup +318.5 ps, hold +14.9 ps | scripts/flat_timing.py, tile_route_pass4 |
| Sign-off | SIGNOFF PASS at both levels | cluster SIGNOFF PASS (signoff_pass4); tile SIGNOFF FAIL (tile_route_pass4): grid and ir on 12 buffers' supply pins, one clock pin's slew, and a pending row with nothing under it, beside the open budget run; misses in signoff/pending | `signoff run` |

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
it are in the table); the 24 supply pins of the kept scan buffers, on no net
in this build, which fail the tile's grid check and stop its IR-drop count;
and one clock pin's slew at the tile, 123.66 ps at TT against 60 ps, on a
register that the tree builder hung on a leaf buffer 96 um away (F15).

Our own flat timing on the fourth pass (record tile_route_pass4) fails on
one path: setup is 0.3 ps short at SS in func mode from u_cluster2's
scan_out1_buffer to the port scan_out[20], which sign-off on the cluster's
views passes at +4.2 ps. Hold passes (+2.5 ps), and every path across the
cluster edges passes (setup +318.5 ps, hold +14.9 ps). On the third pass,
with the driving cell in the views, it had read hold 3.6 ps short on 33
paths out of u_cluster1 and setup 59.8 ps short from scan_in[20] into
u_cluster2 (runs/signoff_pass3.rst).

The fourth pass's tile, at global route, had left the wires from the north
edge's scan ports to the two south clusters unbuffered over about 245 um of
spine (u_cluster2/scan_in[5] at 433 ps of slew, against 250 ps in the views
and 320 ps in the specification), since the tree step's setup repair took
out the buffers that placement had put near the gap between the cluster
rows (record signoff_pass4, review finding F14). The tile's detail-placement
hook now sizes those buffers to BUFx12f and keeps them with dont-touch, or
adds one in the gap; at global route that pin reads 75.1 ps and setup +35.2
ps in sign-off's terms, and on the routed layout sign-off's slack and slew
checks pass (record tile_route_pass4).

The seven mutants that survived the cluster's check on the third pass are
now caught by the regs run (30 of 30 and 20 of 20, record
mutants_cluster_regs). One of them (the outbox's slice flag) is caught by two
headers only, so a change of the RTL's timing could hide it again.

The next steps: a fix for the far clock sink (F15), then the tile rebuilt
from detailed placement (`make tile-final tile-final-audit`; the changed
detail-placement hook removes that stage's result by itself), about 4 h on
8 threads, so that the kept buffers' supplies are tied; then the tile's
sign-off with `--record` and our own checks of both levels (`make
own-checks-test own-checks sim-checks`). Setup at the tile is +2.6 ps on
the m_axis_tready budget path, so the rebuild may move it either way. A
change to the tile's floorplan or placement restarts the tile from that
stage and leaves the cluster as it is. In a new build area the cluster's
fill step starts with an empty list of nets to route again, and may stop on
the same two pins before it passes, about 50 minutes each.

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
