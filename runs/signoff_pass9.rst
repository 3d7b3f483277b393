signoff_pass9
=============

Both levels rebuilt from the RTL of 25742db (the tile's port fixes; the
cluster's RTL is that of cf16c50) in a new build area, on 6 threads for the
flow and 14 for detailed routing. The steps of ``make signoff`` ran one by
one in one clone, over three sessions: the cluster to GDS, its audit and
views at 6b21995 with the routing ECO's edits of 32700a5; the cluster's
sign-off and the tile's build from f2f81e4; the tile's global route again
at 826f313, its routing ECO at 8ee8fe1 and again with the hold trim at
91ded0c; the last sign-off of both levels on the bench of 2d4bbb4. The three
port fixes went in through this new run from synthesis: no functional ECO
patch and no metal change was made or needed. The layouts are in
signoff_pass9_cluster.png and signoff_pass9_tile.png (the flow's final
pictures, reduced), and report excerpts in signoff_pass9_reports.txt
(written by signoff_pass9_reports.sh).

Cluster
-------

Every stage up to detailed routing gave the figures of signoff_pass7 and
signoff_pass8, as the flow runs at a fixed thread count: 45,160 cells placed
at 54.1%, 988 hold buffers at global route, and router markers 24,669,
5,183, 4,489, 193, 4, 3, 3 and 0 (2 h 19 min).

The routing ECO (fill step) routed both nets that had stopped earlier runs
from the start and passed at its first attempt, in 1 h 31 min:

===============================  =========  =========
Figure (the ECO's own session)   before     after
===============================  =========  =========
worst setup slack                +27.18 ps  +27.43 ps
worst hold slack                 -0.72 ps   +3.42 ps
hold endpoints missed            1          0
slew misses                      30         0
===============================  =========  =========

It inserted 254 hold buffers and 2 buffers, padded 256 cells, touched 514
nets and removed 258 wires; its router went 1,759, 1,509, 1,491, 25, 0.
The final netlist holds 51,935 leaf instances of 190 cells, none outside the
approved list (make cluster-final-audit). The views were written one corner
a session; view_limits held 347 input pins of each Liberty view to 250 ps.

``make cluster-signoff SIGNOFF_RECORD=--record`` at f2f81e4 gave
**SIGNOFF PASS cgra_cluster** (27 checks passed; frozen, antenna, rebuilt,
levels, goals, faults and record not applicable). The same configuration
ran again with ``--record`` on the same layout (``--out
build/signoff_record/cgra_cluster``), once at 8ee8fe1 and once on the bench
of 2d4bbb4, since the cluster's bench list is the tile's; both gave SIGNOFF
PASS with the same figures:

- setup +45.1 ps at SS (u_seq/running into the clock gate of g_mpe[3]'s port
  data), TT +317.9 ps, FF +376.6 ps; hold +3.4 ps at FF, +12.2 ps at SS;
- clock slew 50.5 ps at TT, port-register skew 26.1 ps at SS, clock skew
  87.8 ps, insertion delay 312.5 ps at SS;
- slew worst 0.297 ns against 0.32; IR drop 0.124% on VSS and 0.123% on VDD;
  power 19.8 mW on the workload (15.7 mW of it in the SRAM views);
- DRC clean on 37 of the die's 182 windows (258 rules), LVS by tracing;
  gatesim 24 of 24; mutants 29 of 30 and 20 of 20 (survivor 18, 8 set aside
  by rule); coverage 100% of 449 lines and 178 branches;
- 46,130 cells at synthesis, 51,931 placed, cell area 7,188.9 um2, die
  134.352 x 129.060 um (17,339 um2), 59.0% routed, 317,683 um of wire,
  38,454 timed endpoints.

The tile's levels check reads the first of these runs (build/signoff/
cgra_cluster), on the same GDS and RTL.

Tile
----

Synthesis gave 23,843 cells; the floorplan is 352.13 x 271.35 um (1.30 to
1), and placement reached 51.7% of the tile's own area, with 6,912 flops
swapped for scan flops, seven chains and the 12 kept scan-input buffers of
the south clusters sized in place.

Global route, first start. The slew repair after global routing stopped
with RSZ-3006 on net10185, the 141 um wire into the kept buffer place10185
ahead of u_cluster2/scan_in[2]: the kept buffers are dont-touch, so the
resizer could not buffer the wire into one (ODB-1211). From 826f313
repair_design runs with those buffers free and marks them dont-touch again
(flow/cgra_tile/kept_buffers.tcl), and the tile's global route and fill step
rerun when it changes. The rerun repaired 102 slew violations with 187
buffers in 97 nets and 11 resizes, kept all 12 buffers, and added 95 hold
buffers; the slew rounds on the final global routes went from 3 pins to 0.
At the end of global route the flow read setup -23.66 ps and hold -8.28 ps
(with its own margins, among them 50 ps on the scan inputs).

Detailed routing went from 12,903 markers to 0 in 1 h 01 min on 14 threads.

Routing ECO, three starts at 8ee8fe1 and before. The first stopped on a pin
without an access point (DRT-1231 at u_egress/g_buffer_row[3].row_data[92]
D); finish.sh listed its net, u_egress/incoming[92], and ran the step again.
The second passed its first round and stopped in the second round's setup
repair with RSZ-0074 (u_egress/net7492 from place7493, "found route to 1
pins, expected 34"). With ECO_ROUNDS = 1 at the tile the third passed: 370
hold buffers and 1 buffer, 371 cells padded, 733 nets touched, router 682,
315, 303, 0; the ECO's session read setup -17.42 to -21.43 ps (worst on
u_cluster2/scan_in[2], which the flow times 50 ps tighter than sign-off)
and hold -4.05 to +0.49 ps.

First sign-off of that layout (f2f81e4 bench, 8ee8fe1 flow): SIGNOFF FAIL,
27 checks passed, failed slack and gatesim.

- slack: setup -10.3 ps at SS, m_axis_tready to
  u_egress/m_axis_tdata[215], 6 of 15,824 endpoints, 37.1 ps in all. Every
  one of the six paths ended in an HB4xp67 hold buffer of the ECO (hold16874
  and five more, 98 ps each at SS), while hold at the same D pins stood at
  +42 to +43 ps at FF; without the buffer it would have stood near -0.2 ps
  (probe on the final layout with sign-off's libraries and parasitics). Hold
  +0.9 ps, everything else in slack passed.
- gatesim: the synthesized netlist failed the core_reset runs (test
  core_reset and core_reset seed 3) from all four starts, the final netlist
  passed them all; see Bench race below.
- Our own flat timing read the same -10.3 ps setup; SLVT share,
  utilization and the clock trees passed, and the simulation checks did not
  run on that layout, as make stopped at flat timing.

Hold trim (91ded0c). After the ECO's round, the tile's own fill hook
(flow/cgra_tile/fill_pre.tcl) swaps each hold buffer on the worst path of
an endpoint with less than 10 ps of setup slack for the smallest hold cell
of its threshold voltage that keeps 4 ps of hold at every corner
(flow/cgra_tile/hold_trim.tcl), routes the swapped cells' nets again and
extracts. A probe on the first layout had swapped six HB4xp67 for HB1xp67
and kept hold at 10.9 ps or more. The fill step ran again from the routed
database: the round repeated the third start's figures exactly, and the
trim then swapped 8 buffers (seven HB4xp67 for HB1xp67, the m_axis_tready
input buffer HB3xp67 for HB2xp67), with hold at their outputs 8.0 to 13.3 ps
after; 16 nets were routed again (router 35, 0). The ECO's session read
setup violations 11 to 5 (the rest on the scan inputs that it times 50 ps
tighter), TNS -106.35 to -59.12 ps, and hold +0.49 ps unchanged. The fill
step took 1 h 24 min beside a sign-off and a probe build, and the fill,
merge and report steps after it 4 min. The final netlist holds 34,841
leaf instances of 164 cells, none outside the approved list.

Second sign-off, on the trimmed layout with the bench of 91ded0c: slack
passed (42 of 42), and gatesim failed as before on the synthesized netlist
alone. It was stopped by hand during DRC, once the bench fix below was
made, since the bench's checks had to run again.

Bench race (2d4bbb4). A gate-level run of the synthesized netlist with a
probe on the APB slave and the configuration bus (excerpt in the reports)
showed the cause: wait_core_calm, after waiting for an apb_clk edge, left
the next access to start on that edge itself, and on that netlist the edge
took psel high with the previous access's address, so the slave raised its
core-side request from IDLE on a SCRATCH read, never waited for it, and the
next flow-state write hung behind the acknowledge. Every other place of the
bench sets the inputs 1 ns after the edge; wait_core_calm now does too. The
synthesized netlist's runs of core_reset and core_reset seed 3 then passed
from zero, random and all-ones starts in the same build (probe, not the
sign-off). The RTL did not change.

Third sign-off (``signoff run signoff/cgra_tile.toml -j 8 --record``) on
the trimmed layout and the bench of 2d4bbb4: **SIGNOFF PASS cgra_tile**, 29
checks passed (frozen, antenna, rebuilt, faults and record not applicable),
beside the cluster's second record run and CI.

- setup +18.5 ps at SS (m_axis_tready into u_egress/m_axis_tdata[29]),
  output setup +17.2 ps (u_cluster3/scan_out[5] to scan_out[30]), +135.1 ps
  at TT; hold +0.7 ps at FF (u_egress/g_buffer_row[5].row_data[250] to
  m_axis_tdata[250]) and +15.2 ps at SS; shift mode setup +804.0 ps;
- port-register skew 23.0 ps at SS, clock slew 43.2 ps at TT, slew worst
  303.6 ps at SS (output705/Y); IR drop 1.68% on VDD and 1.52% on VSS;
  power 115.5 mW;
- DRC clean (258 rules), LVS by tracing, levels: the cluster's run says
  PASS; gatesim 24 of 24, the core_reset runs of the synthesized netlist
  among them; bench 16 of 16, its runs 42.5 s in all; coverage 100% of 947
  lines and 381 of 382 branches (the else of the penable test in the
  slave's LOCAL state, reached before only by the bench race); mutants 27
  of 30 and 20 of 20 (survivors 1, 19 and 26, as before);
- 23,843 cells at synthesis, 34,832 placed, cell area 4,986.1 um2, die
  95,552 um2, 486,167 um of wire, 39,310 timed endpoints.

CI (``.ci/run`` in an empty environment, nice 19) on clean clones passed
at 91ded0c in 3,426 s and at 2d4bbb4 in 4,422 s, the latter beside both
sign-offs; its bench runs took 41 s in all.

Our own checks of the final layouts (make own-checks-test own-checks
sim-checks on the trimmed layout, all passed; every bad case rejected):

- SLVT share 0.0% in the cluster, 1.4% at the tile (484 of 34,832);
- utilization: cluster 54.1% placed, 59.0% routed; tile 51.7% placed,
  55.4% routed, of its own area;
- clock trees: worst clock slew 104.6 ps in the cluster and 138.5 ps at the
  tile (no clock-path slew limit in the SDC); tile skew 74.4 ps at SS and
  57.5 ps at FF among its own registers and SRAMs; the clusters' registers
  +47.1 to +68.2 ps after the tile's mean at SS;
- flat timing across the hierarchy: setup +15.2 ps and hold +0.7 ps in the
  func mode, +804.0 and +0.7 ps in shift; across the cluster edges +294.3 ps
  setup and +11.5 ps hold;
- scan shift through every chain: 6 chains in the cluster and 31 at the
  tile, longest 1,535 flops;
- four-state reset: both levels, netlist and RTL.
