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

![Routed tile of run signoff_pass9: four clusters in two columns around the spine](runs/signoff_pass9_tile.png)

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
The cluster's RTL is that of cf16c50.

Both levels were rebuilt from that RTL in run signoff_pass9 (record
runs/signoff_pass9.rst, excerpts runs/signoff_pass9_reports.txt), from
synthesis in a new build area, with the steps of `make signoff` run one by
one in one clone. The three fixes went in through that run: no ECO script,
patch or metal change was written for them, so none stays in the tree.

- `cgra_cluster` is **SIGNOFF PASS** (27 checks; sign-off at f2f81e4, and
  again on the same layout with the bench of 2d4bbb4): setup +45.1 ps at SS,
  hold +3.4 ps at FF, no router marker.
- `cgra_tile` is **SIGNOFF PASS** (29 checks; sign-off at 2d4bbb4 on the layout
  built through 91ded0c): setup +18.5 ps at SS and output setup +17.2 ps,
  hold +0.7 ps at FF, no router marker, DRC and LVS clean.

Three parts of the tile's flow come from failures of that run (reasons in
its record and in each file): the slew repair after global routing runs
with the 12 kept scan-input buffers free and marks them again
(flow/cgra_tile/kept_buffers.tcl); the routing ECO runs one round
(ECO_ROUNDS = 1 in flow/cgra_tile/config.mk); and after that round each
hold buffer on the worst path of an endpoint with less than 10 ps of setup
slack goes to the smallest hold cell that keeps 4 ps of hold
(flow/cgra_tile/hold_trim.tcl, from the tile's fill hook fill_pre.tcl). The
bench no longer starts an APB access on an apb_clk edge after waiting for
the core to settle (wait_core_calm in tb/tb_resets.svh), which the
gate-level runs of the synthesized netlist need. `make signoff` takes longer than a working session on this machine:
signoff_pass9 ran over three.

CI (`.ci/run` on a clean clone of 2d4bbb4) passed in 4,422 s: all twelve
bench runs pass at both levels, in 41 s together.

runs/signoff.csv holds the figures that both sign-offs recorded in
signoff_pass9. The table gives each target with its measured figure and the
run behind it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 4.0 cycles per header (212.5 Mpps) | 4.00 | bench `workload`, sign-off in signoff_pass9 |
| Throughput, full SRAM budget early and late | 4.0 cycles per header | 4.00 (7.19 before cf16c50) | bench `budget`, bench_budget_fixed_latency |
| Throughput after a full header buffer, and with longer slots | 4.0 cycles per header; L/4 at L = 24 (plan, Sizing) | 4.000 after an egress hold; 5.000, 5.250, 6.000, 6.500 at L = 20, 21, 24, 26 (7.7 before 25742db) | bench `stalls`, bench_port_defects |
| Core clock, cluster | 850 MHz at SS with OCV, hold at FF | setup +45.1 ps (u_seq/running into the clock gate of g_mpe[3]'s port data), hold +3.4 ps | signoff_pass9, sign-off |
| Core clock, tile | 850 MHz at SS with OCV, hold at FF | setup +18.5 ps (m_axis_tready into u_egress/m_axis_tdata[29]), output setup +17.2 ps (u_cluster3/scan_out[5] to scan_out[30]), hold +0.7 ps (u_egress/g_buffer_row[5].row_data[250] to m_axis_tdata[250]) | signoff_pass9, sign-off |
| Compute PEs per cluster | 8 to 12, nearest 25,000 cells | 8 (46,130 cells at synthesis, 51,931 placed and routed) | cluster_n8_place, signoff_pass9 |
| Instances of the top | about 12,000 | 34,841 leaf instances in the final netlist (audit), 23,843 cells at synthesis | signoff_pass9 |
| Cluster utilization | 54% at the start | 54.1% placed, 59.0% routed | scripts/utilization.py, signoff_pass9 |
| Top utilization | 52% at the start | 51.7% placed, 55.4% routed, of its own area | scripts/utilization.py, signoff_pass9 |
| Top outline | about 1.3 to 1, long edge south | 352.13 x 271.35 um (1.30 to 1) | signoff_pass9 |
| Channels between clusters | at most 12 um | 11.964 um, no logic inside | scripts/check_floorplan.py, CI |
| SLVT share | at most 25% per level | 0.0% cluster, 1.4% tile (484 of 34,832) | scripts/slvt_share.py, signoff_pass9 |
| Approved list | no instance outside it | 0 outside, both final netlists (51,935 and 34,841 leaf instances) | scripts/audit_cells.py, signoff_pass9 |
| Clock balance, tile against clusters | clusters' registers at the tile's mean | mean of all cluster registers +47.1 to +68.2 ps after the tile's mean at SS, +18.2 to +46.8 ps at FF | scripts/clock_tree_report.py, signoff_pass9 |
| Port-register skew | within 58.8 ps of the mean at every corner | pass at both levels (cluster 26.1 ps; tile 23.0 ps) | sign-off, signoff_pass9 |
| Slew | 320 ps | pass at both levels (cluster worst 297 ps; tile worst 303.6 ps at SS); clock pins at most 60 ps at TT: cluster 50.5 ps, tile 43.2 ps | sign-off, signoff_pass9 |
| IR drop | 0.8% cluster, 2.2% top, 3% together | cluster 0.124% on VSS, 0.123% on VDD; tile 1.68% on VDD, 1.52% on VSS | sign-off, signoff_pass9 |
| Coverage | 90% of lines and branches | tile 100% of 947 lines and 381 of 382 branches (Open items); cluster 100% of 449 lines and 178 branches | sign-off, signoff_pass9 |
| Mutants | 26 of 30, 14 of 20 | tile 27 of 30 and 20 of 20, three survivors that the tile's ports cannot show (Open items); cluster 29 of 30 and 20 of 20, one survivor listed and 8 set aside by rule | sign-off, signoff_pass9 |
| Scan shift, every chain | flush and random patterns through the final netlists | pass: 6 chains in the cluster, 31 at the tile, at most 1,535 flops | scripts/scan_shift.py, signoff_pass9 |
| Four-state reset | no control output unknown after reset | pass: both levels, netlist and RTL | scripts/reset_x.py, signoff_pass9 |
| Flat timing across the hierarchy | setup at SS, hold at FF | setup +15.2 ps, hold +0.7 ps (func mode); across the cluster edges setup +294.3 ps, hold +11.5 ps | scripts/flat_timing.py, signoff_pass9 |
| Sign-off | SIGNOFF PASS at both levels | cluster SIGNOFF PASS; tile SIGNOFF PASS | `signoff run`, signoff_pass9 |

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

signoff/pending is empty: both levels are SIGNOFF PASS on the RTL of 25742db
(run signoff_pass9), and our own checks of both final layouts pass.

The tile's hold margin is small: sign-off reads hold +0.7 ps at FF, from
u_egress/g_buffer_row[5].row_data[250] to m_axis_tdata[250], and our flat
timing +0.7 ps. The routing ECO repairs hold with a 4 ps margin, and its own
session read +0.49 ps at worst after its round.

The routing ECO's second round at the tile stopped with RSZ-0074 on a net
whose global route reached 1 of its 34 pins, after the first round had
routed without a marker. Why the incremental global route lost that net was
not investigated; the tile runs one round, and the hold trim after it takes the
setup that the round's hold buffers cost.

The hold trim judges each swap on the session's timing after replace_cell,
before the swapped nets are routed again. A probe of the same swaps read a
worst setup slack of -1,630 ps from report_worst_slack until the parasitics
were read again, while report_checks and the pins' own slacks stayed sound;
the trim reads the pins' slacks, and the extraction after its routing, which
the step reports, is what counts.

The bench's twelve runs take 41 s together in CI and 42.5 s in the tile's
sign-off, over the 40 s above which the command notes that gatesim and
mutants run slowly.

The tile's branch coverage is 381 of 382 since 2d4bbb4: the slave's LOCAL
state with psel high and penable low (rtl/apb_slave.sv, line 144, the else
of the penable test) is no longer reached. The slave enters LOCAL on the
edge that ends a setup phase, so a master that follows APB, as the bench now
does everywhere, always has penable high at the next edge; the bench reached
that branch only while one task started accesses on the clock edge (by
reasoning, not proved).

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

The wires from the north edge's scan ports to the two south clusters cross
about 245 um of spine (review finding F14). The tile's detail-placement hook
sizes their buffers to BUFx12f and keeps them with dont-touch, or adds one
in the gap (record tile_route_pass4); slew repair runs with them free and
marks them again (flow/cgra_tile/kept_buffers.tcl).

The routing ECO's router can stop on a pin without an access point
(DRT-1231): twice at the cluster on the fourth pass, once at the tile in
signoff_pass9. flow/common/finish.sh then runs the fill step again with that
pin's net routed from the start, 40 to 50 minutes a time. In a new build
area it starts with an empty list of such nets again.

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
