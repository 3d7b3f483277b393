tile_route_pass6
================

The fifth pass's routed tile (tile_route_pass5), taken again through the
routing ECO, fill and GDS, with the ECO's own timing brought to sign-off's
(flow/cgra_tile/eco_timing.tcl, commit 721e3ae, review findings F17 and
F18). Detailed placement, the tree, global and detailed routing were not run
again: their results and excerpts are those of tile_route_pass5. The steps
ran as one ``make -f flow/tile.mk tile-final`` in the build area of
signoff_pass4 at commit 721e3ae; the changed ECO inputs removed the fill
step's result by themselves (flow/common/stage_inputs.py). Detailed routing
and the ECO 8 threads.

Probes ahead of the run
-----------------------

Six scratch sessions (openroad through ``tile-flow-run``, 2 or 4 threads)
read the fifth pass's routed database (5_2_route.odb) with the parasitics
that its ECO had extracted (5_3_eco_before.spef) and the flow's SDC read
after them, as the ECO reads it. Their outputs are excerpted in
tile_route_pass6_reports.txt; the scripts were scratch files and are not
kept.

* The register that ``at_mean_arrival`` took there was
  u_egress/data_pin[32]. Ranked over all 6,787 clk registers, it lies
  within 0.1 ps of the mean arrival at both corners (616.8 ps at SS,
  373.3 ps at FF, midway between early and late), and 4,064 registers lie
  within 10 ps of the mean at both: the two corners do not pull the
  reference away from sign-off's. Against it the path from
  u_cluster2/scan_out[1] to the port scan_out[20] read +16.1 ps, where
  sign-off had read -17.5 ps.
* Its required time showed no clock uncertainty. The SDC's flow branch
  gives the clock pins of the port registers named ``*_pin`` and of the
  SRAMs a hold uncertainty of their own (28 and 18 ps), and OpenSTA then
  takes no setup uncertainty from the clock at those pins (review finding
  F18). With the clocks' 35 ps given to those pins, a path into a header
  SRAM went from 534.7 to 499.7 ps of slack.
* With that uncertainty, the register nearest the slow mean
  (u_egress/data_pin[1011]) as reference and 15 ps of margin, the path read
  -34.3 ps. The repair on the routed layout (``repair_timing -setup``) only
  resized place10170 and place10169 and stopped at -14.4 ps: the wire from
  place10169 (210.2, 131.0 um) to wire4146 (170.9, 233.6 um), 142.2 um,
  kept its 65.6 ps and 196 ps of slew.
* With a BUFx12f halfway on that wire, the path read +17.8 ps before any
  repair. That figure leaves out the new nets' wires, which the session
  times by wire load only (EST-0027); the extraction after the ECO's first
  round reads them.

The ECO step now does those three things in its first round
(flow/cgra_tile/eco_timing.tcl) ahead of its repairs, and keeps the changed
constraints for its second round.

Routing ECO
-----------

The fill step's repair on the routed database (flow/common/route_eco.tcl
with the tile's edits), in the tool's words::

    route_eco: before, on the extracted routed layout
    worst slack max -25.57
    worst slack min -4.90
    route_eco: setup violations 1, hold violations 7, slew violations 0
    eco_edits: 0 clock chain buffers taken out
    eco_timing: setup uncertainty 35 ps at 5 SRAM and 1292 port register clock pins
    eco_timing: 30 scan outputs timed from u_egress/data_pin[1011]$_DFF_P_/CLK (0.0 ps from the slow mean 616.8 ps), -max 603.0 ps
    eco_timing: scan_out[20] (-34.3 ps): net net10168, 142.2 um from place10169/Y, buffer eco_scan_split1 at (190.7, 182.4) um
    eco_timing: 1 buffers on long scan output wires
    [INFO RSZ-0032] Inserted 196 hold buffers.
    route_eco: round 1, 394 nets touched, 196 wires removed
    [INFO DRT-0199]   Number of violations = 628.   (then 350, 347, 17, 0)
    route_eco: after round 1, on the extracted routed layout
    worst slack max -24.82
    worst slack min 3.39
    route_eco: setup violations 8, hold violations 0, slew violations 0
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 23 hold buffers.
    route_eco: round 2, 51 nets touched, 0 wires removed
    [INFO DRT-0199]   Number of violations = 200.   (then 12, 4, 1, 0)
    route_eco: after round 2, on the extracted routed layout
    worst slack max -24.14
    worst slack min 4.00
    route_eco: setup violations 2, hold violations 0, slew violations 0

The first round's repair saw the split path as met (its new nets timed by
wire load) and did not size it; the extraction after that round read it
short again, and the second round resized place10169 to BUFx12f. The worst
setup path that the step leaves, -24.14 ps, is u_cluster2/scan_in[5], timed
50 ps tighter in the flow than in sign-off (+26 ps in sign-off's terms);
the other of the two is, by the step's total, about -8.4 ps. The log does
not name it; scan_out[20] against the step's 15 ps margin is the likely one
(about +6.6 ps without the margin, where sign-off read +8.3 ps). The step took 2 h 5 min (1 h 41 min on tile_route_pass5); the whole
``tile-final`` 2 h 10 min (21:04 to 23:14 UTC).

A first start of the same run at 20:45 was stopped by hand 20 minutes in,
in its first detailed routing, to correct the reasons written in
eco_timing.tcl (the first text put the gap down to the reference
register's offset, which ref_probe then showed to be nil); its behaviour
was the same.

Sign-off
--------

``make -f flow/tile.mk tile-signoff SIGNOFF_RECORD=--record`` at commit
64bedcf, 10 jobs, 55 minutes (drc 2,861 s of it), with the pending rows of
output setup and flat timing taken out of the working tree ahead of the run
(committed with this record). A first whole run with those rows still in
failed its slack check on the output-setup row alone ("nothing fails under
the pending row ... remove the row") and was stopped during drc; every
other item it had finished passed. The last line of the run kept::

    SIGNOFF OPEN cgra_tile (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, against tile_route_pass5:

* output setup at SS +8.3 ps on u_cluster2/scan_out[1] to scan_out[20]
  (-17.5 ps), against u_ingress/g_skid_row[0].row_data[30] at 617.3 ps,
  the register nearest the mean in sign-off's session; the next port,
  scan_out[26], +41.9 ps.
* setup +4.7 ps at SS (m_axis_tready into u_egress/m_axis_tdata[148]),
  hold +4.0 ps at FF (u_egress/g_buffer_row[6].row_data[171] into
  m_axis_tdata[171]), both as before.
* slew worst 299.2 ps at SS against 320 (output700/Y); clock slew 42.1 ps
  at TT against 60; port skew 15.6 ps at SS against 58.8.
* grid clean; IR drop 1.65% on VDD (at u_cluster2) and 1.45% on VSS
  against 2.2%; power 114.3 mW on the workload at TT; DRC (258 rules) and
  LVS clean.
* bench, coverage, mutants and gatesim stay open on the budget run (7.19
  cycles per header), as listed in signoff/pending.

Our own checks
--------------

``make own-checks-test own-checks sim-checks`` on the final layouts of both
levels (cluster of signoff_pass4), all with exit status 0:

* audit: 34,302 leaf instances of 157 cells in 6_final.v, none outside the
  approved list.
* SLVT share 1.4% at the tile (497 of 34,293 functional instances); 0.0% in
  the cluster.
* utilization 51.9% placed, 55.4% final of the tile's own area.
* clock trees as on tile_route_pass5 (the tree was not rebuilt): worst clock
  slew 94.5 ps at SS, cluster clock pins 367.7 to 372.5 ps at SS.
* flat timing: setup +2.8 ps at SS in func mode (-23.2 ps on
  tile_route_pass5), on the path from u_cluster2/u_seq/u_current.q[81] to
  scan_out[20], whose wire from the output of u_cluster2/scan_out1_buffer to
  the port now takes 213.3 ps through place10170 (BUFx5), place10169 (BUFx12f),
  eco_scan_split116432 and wire4146 (BUFx12f); hold +3.1 ps; across the
  cluster edges setup +328.2 ps and hold +20.1 ps.
* scan shift: 31 chains at the tile and 6 in the cluster, longest 1,348
  flops, 0 errors; four-state reset on both netlists and the RTL, 0 errors;
  each check's bad cases rejected.

Excerpts of the reports are in tile_route_pass6_reports.txt and the routed
layout in tile_route_pass6_tile.png.
