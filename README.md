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

![Routed tile of the sixth pass: four clusters in two columns around the spine](runs/tile_route_pass6_tile.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking, derived sizes and the outline is
[doc/plan.rst](doc/plan.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## State

The RTL is frozen as of commit 25742db (doc/plan.rst, Outline and RTL
freeze). That commit fixed three defects at the tile's ports, each with a
bench test that failed on the RTL before it (commit 627bbc6, record
runs/bench_port_defects.rst): the tile locked at 8 cycles per header once its
header buffer had filled (now 4.00 after an egress hold, and L/4 at L = 20,
21, 24 and 26), a read set up during an APB reset could complete at once
with the answer of the access that the master had dropped, and a core reset
could make a core-side read complete without an error and with zero data.
The cluster's RTL is that of cf16c50, whose two-header outbox and fixed slot
start and offer times brought the budget run from 7.19 to 4.00 cycles per
header (review finding F11, record runs/bench_budget_fixed_latency.rst). CI
(`.ci/run` on a clean clone of f2f81e4) passed in 3,645 s: all twelve bench
runs pass at both levels, in 39.4 s together, with the figures of the table
for coverage and mutants.

Both levels were being rebuilt from the RTL of 25742db in a new build area
(run signoff_pass9, record runs/signoff_pass9.rst, whose steps ran one by
one in one clone). The cluster is routed, filled and written to GDS with its
views: the routing ECO passed at its first attempt, with setup +27.43 ps and
hold +3.42 ps in its own session after 254 hold buffers, and the final
netlist holds 51,935 leaf instances, none outside the approved list. Its
sign-off had passed 22 checks, timing and LVS among them, with the rest
(mutants, gatesim, DRC and IR drop among them) still running, and the tile's
build had only started, when the session ended, so
**neither level is signed off on the current RTL**, and our own checks of the
final layouts have not run on it. `make signoff` takes longer than a working
session on this machine (the cluster alone took about 5 h 30 min to GDS here,
with other runs beside it). Two earlier rebuilds of cf16c50 were cut off in
the cluster's routing ECO when their sessions ended (record
runs/signoff_pass7_pass8.rst).

Every layout, timing, power and sign-off figure below marked "previous RTL"
is of the layouts built from the RTL before cf16c50.

### Layouts of the RTL before cf16c50

From the fourth pass on (record runs/signoff_pass4.rst), both levels were
rebuilt from the checkout on a new machine, with the flow's changes since
the third pass (below), and the tile was then rebuilt in the same build area
(fifth and sixth passes). The steps of `make signoff` ran one by one there,
not as one `make signoff` on a clean clone.

`cgra_cluster` was **SIGNOFF PASS** on the fourth pass (27 checks passed;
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

`cgra_tile` was **SIGNOFF OPEN** on the sixth pass (record
runs/tile_route_pass6.rst): 25 checks passed, and what stayed open was the
budget run and the checks that stop on it (bench, coverage, mutants,
gatesim), then listed in signoff/pending. Setup +4.7 ps at SS, output setup
+8.3 ps, hold +4.0 ps at FF; the grid, IR drop (1.65%), clock slew, slew,
port skew, DRC and LVS pass. The sixth pass took the fifth pass's routed
layout through the routing ECO again (one `make -f flow/tile.mk tile-final`
at commit 721e3ae, 2 h 10 min), with the ECO's timing brought to sign-off's
(flow/cgra_tile/eco_timing.tcl, review findings F17 and F18): the clocks'
setup uncertainty at the SRAM and port-register clock pins, which the SDC's
flow branch leaves without one; the clusters' scan outputs against the
register nearest the slow mean with 15 ps more; and a buffer halfway on the
142 um wire to scan_out[20]. Sign-off ran whole with `--record` at commit
64bedcf. Our own checks of the tile all pass (audit, SLVT share,
utilization, clock trees, flat timing +2.8 ps, scan shift, four-state
reset).

The fifth pass's tile (record runs/tile_route_pass5.rst), rebuilt from
detailed placement at commit c8395a5, had failed on that output alone,
17.5 ps short from u_cluster2's scan_out[1] to the port scan_out[20], and
flat timing 23.2 ps short on the same path; its tree and routes are those
of the sixth pass.

The fourth pass's tile (record runs/tile_route_pass4.rst) had failed on the
12 kept buffers' supply pins (grid, IR drop) and on one clock pin's slew,
123.66 ps at TT against 60, with setup +2.6 ps and output setup +4.2 ps.

Third pass (record runs/signoff_pass3.rst): `cgra_tile` was SIGNOFF OPEN (24 checks passed; setup +24.4 ps, hold +2.4
ps): open are the budget run, which fails the bench, coverage, mutants and
gate-level checks, and slew on 9 pins. Those steps ran one by one in an
existing build area, from the flow as of commit 7dbb3e2. RTL freeze is
declared at commit e1ae0b2 (doc/plan.rst, Outline and RTL freeze).
runs/signoff.csv holds the recorded figures (the cluster's from the fourth
pass, the tile's from the sixth).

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

The table gives each target with its measured figure and the run behind it.
"Previous RTL" marks a figure of the layouts built from the RTL before
cf16c50, which the rebuild replaces.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 4.0 cycles per header (212.5 Mpps) | 4.00 (RTL at 25742db) | bench `workload`, CI on f2f81e4 |
| Throughput, full SRAM budget early and late | 4.0 cycles per header | 4.00 (RTL at 25742db; 7.19 before cf16c50) | bench `budget`, bench_budget_fixed_latency |
| Throughput after a full header buffer, and with longer slots | 4.0 cycles per header; L/4 at L = 24 (plan, Sizing) | 4.000 after an egress hold; 5.000, 5.250, 6.000, 6.500 at L = 20, 21, 24, 26 (RTL at 25742db; 7.7 before) | bench `stalls`, bench_port_defects |
| Core clock, cluster | 850 MHz at SS with OCV, hold at FF | previous RTL: setup +46.3 ps, hold +3.1 ps | signoff_pass4, sign-off |
| Core clock, tile | 850 MHz at SS with OCV, hold at FF | previous RTL: setup +4.7 ps (m_axis_tready into u_egress), hold +4.0 ps; output setup +8.3 ps (u_cluster2/scan_out[1] to scan_out[20]) | tile_route_pass6, sign-off |
| Compute PEs per cluster | 8 to 12, nearest 25,000 cells | 8 (46,137 cells at synthesis at cf16c50; before it 43,552, and 48,092 routed) | cluster_n8_place, bench_budget_fixed_latency, signoff_pass4 |
| Instances of the top | about 12,000 | previous RTL: 34,302 leaf instances in the final netlist (audit) | tile_route_pass6 |
| Cluster utilization | 54% at the start | previous RTL: 53.9% placed, 58.4% routed | scripts/utilization.py, signoff_pass4 |
| Top utilization | 52% at the start | previous RTL: 51.9% placed, 55.4% routed, of its own area | scripts/utilization.py, tile_route_pass6 |
| Top outline | about 1.3 to 1, long edge south | previous RTL: 346.19 x 263.79 um (1.31 to 1) | signoff_pass2 |
| Channels between clusters | at most 12 um | previous RTL: 12.0 um | scripts/check_floorplan.py |
| SLVT share | at most 25% per level | previous RTL: 0% cluster (signoff_pass4), 1.4% tile (tile_route_pass6) | scripts/slvt_share.py |
| Approved list | no instance outside it | previous RTL: 0 outside, both final netlists (cluster signoff_pass4, tile tile_route_pass6) | scripts/audit_cells.py |
| Clock balance, tile against clusters | clusters' registers at the tile's mean | previous RTL: mean of all cluster registers +56.7 to +61.5 ps after the tile's mean at SS, the boundary registers (by the views' latency) +2.3 to +7.1 ps | scripts/clock_tree_report.py, tile_route_pass6 |
| Port-register skew | within 58.8 ps of the mean at every corner | previous RTL: pass at both levels (cluster 42.2 ps, signoff_pass4; tile 15.6 ps, tile_route_pass6) | sign-off |
| Slew | 320 ps | previous RTL: passes at both levels (cluster signoff_pass4; tile tile_route_pass6, worst 299.2 ps at SS); clock pins at most 60 ps at TT: tile 42.1 ps (tile_route_pass6) | sign-off |
| IR drop | 0.8% cluster, 2.2% top, 3% together | previous RTL: 0.202% cluster (signoff_pass4); 1.65% tile on VDD, 1.45% on VSS (tile_route_pass6) | sign-off |
| Coverage | 90% of lines and branches | tile 100% of 947 lines and 382 branches, cluster 100% of 449 and 178 (RTL at 25742db) | sign-off, CI on f2f81e4 |
| Mutants | 26 of 30, 14 of 20 | tile 27 of 30 and 20 of 20, three survivors that the tile's ports cannot show (Open items); cluster 29 of 30 and 20 of 20, one survivor listed and one set aside by rule (RTL at 25742db) | sign-off, CI on f2f81e4 |
| Scan shift, every chain | flush and random patterns through the final netlists | previous RTL: pass: 6 chains in the cluster (signoff_pass4), 31 at the tile (tile_route_pass6), at most 1,348 flops | scripts/scan_shift.py |
| Four-state reset | no control output unknown after reset | previous RTL: pass: both levels, netlist and RTL (tile_route_pass6) | scripts/reset_x.py |
| Flat timing across the hierarchy | setup at SS, hold at FF | previous RTL: setup +2.8 ps (u_cluster2 to scan_out[20], func mode), hold +3.1 ps; across the cluster edges setup +328.2 ps, hold +20.1 ps | scripts/flat_timing.py, tile_route_pass6 |
| Sign-off | SIGNOFF PASS at both levels | not yet reached on the RTL of 25742db (signoff_pass9: cluster to GDS, its sign-off started; tile in placement); previous RTL: cluster SIGNOFF PASS (signoff_pass4), tile SIGNOFF OPEN (tile_route_pass6), open only on the budget run's checks | `signoff run` |

## Use

The tools are those of the machine image: OpenROAD-flow-scripts with the
asap7 platform, Yosys with read_slang, Verilator, OpenROAD, KLayout and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make model` | Model self-test, then rewrites the vectors in tests/cases |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make coverage` | Bench, coverage and mutants at both levels |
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

signoff/pending is empty: on the RTL of 25742db every check that runs
without a layout passes (bench, coverage and mutants at both levels). What
is open is the layout of that RTL. The cluster is built to GDS in run
signoff_pass9, whose sign-off had not reported when the session ended; the
tile's build had only started. Neither level is signed off on the current
RTL, and the gate-level runs, the layout checks and our own checks of the
final layouts are still to run on it. Any miss that the rebuild shows goes
into signoff/pending with its figure.

The bench's twelve runs take 39.4 s together in CI on f2f81e4, near the
40 s above which the command notes that gatesim and mutants run slowly.

The slave's abandon of a one-wait-state access whose psel falls is reached
by the apb_reset runs, but no test can fail without it: the APB reset reaches
the slave on the third edge after the fall, the edge on which the next
access's penable is first seen (record bench_port_defects).

The tile's mutants check passes its bars (27 of 30, 20 of 20 in control
logic) with three survivors. One is in the tile: the upper SRAM of header
buffer bank 0 with address bit 5 (packet bit 4) stuck at 1. Since 25742db a
header's refill starts only after dispatch has read beat 2 of the header 16
before it, and its writes reach the SRAM after that header's last read, so
the headers in the buffer never span more than 16 packet numbers and that
bit never tells two of them apart; no test can show the mutant (by reasoning,
not proved). The other two are in the cluster and not visible at the
tile's ports, so the bench, which may not reach inside the design, cannot
catch them: a clock gate of one outbox slice register that a reset does not
open (the slice is loaded again before a header that holds it is offered, so
its reset value never leaves), and an outbox that keeps ``hdr_out_valid``
high while its header drains (the tile pulls a cluster at most once in 16
cycles, and the valid is right again within four). The second breaks the
cluster's interface as the specification states it; a check at the
cluster's own pins would need a bench of the cluster alone, which the
project does not have. The cluster's check (29 of 30, 20 of 20) leaves one
survivor, outbox slice flags that an entry's take sets instead of clearing,
so that a header is offered at its earliest time whether or not its rows
are in. The regs run's 64-step slot holds a memory PE's port with lookups
from step 1 so that the rows come late, and the survivor still stands: by
the cycle counts the drain, which sends a row a cycle after the one before,
still finds each row loaded, and no program within the rules holds a port
longer (record bench_budget_fixed_latency).

On the layouts of the previous RTL the tile's tightest paths had a few ps
to spare (setup +4.7 ps on the m_axis_tready budget path, output setup
+8.3 ps to scan_out[20], hold +4.0 ps), and our own flat timing read the
scan_out[20] path about 6 ps worse than sign-off on the clusters' views
(+2.8 against +8.3 ps on the sixth pass, -23.2 against -17.5 ps on the
fifth). The SDC's flow branch had timed setup into the SRAMs and the
`*_pin` port registers without the clocks' setup uncertainty (review
finding F18); the sixth pass's routing ECO restored it at the tile alone,
and from cf16c50 the SDC sets it at both levels, so the rebuild's repairs
see it from synthesis on. On a path of the m_axis_tready kind at global
route a hold buffer that hold did not need took 118 ps of setup (record
tile_route_pass5); the flow does not take such buffers out.

The fourth pass's tile, at global route, had left the wires from the north
edge's scan ports to the two south clusters unbuffered over about 245 um of
spine (record signoff_pass4, review finding F14). The tile's detail-placement
hook sizes those buffers to BUFx12f and keeps them with dont-touch, or adds
one in the gap (record tile_route_pass4).

The cluster's fill step, with the repair on the routed database, stopped
twice on a pin without an access point on the fourth pass (DRT-1231);
flow/common/finish.sh then routes that net again from the start, about 50
minutes a time. In a new build area it starts with an empty list of such
nets again.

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
(flow/common/stage_inputs.py); so do the tile's detailed placement, clock
tree and global route when their hooks or settings change. Where its router
stops on a pin without an access point, flow/common/finish.sh runs the step
again with that pin's net routed from the start. Any other hook script that
changes does not rerun its stage, since the flow's make does not see it:
clean that stage's results by hand.

The cluster's bench list takes every run of the tile's bench, the budget run
included.

The `cells` figure of the locked limits is 50,000 for the cluster and 24,000
for the top, twice the requirements' estimates of 25,000 and 12,000. The
design is sized against the requirements' figures.
