tile_route_pass5
================

The fourth pass's tile, rebuilt from its detailed placement on the fourth
pass's cluster views (signoff_pass4), with two changes to the tile's flow
since tile_route_pass4: the scan-buffer hook ties the supplies of the
buffers that it keeps before it marks them dont-touch (commit 6cae400), and
after the tree each register more than 40 um from its leaf buffer moves to
the nearest leaf net of its tree (flow/common/cts_far_sinks.tcl, commit
c8395a5, review finding F15). The steps ran as one ``make -f flow/tile.mk
tile-final`` in the build area of signoff_pass4, at commit c8395a5: the
changed hooks removed the detailed placement and the tree step's results by
themselves (flow/common/stage_inputs.py). Flow threads 6, detailed routing 8.

Detailed placement and clock tree
---------------------------------

The scan-buffer hook kept and sized the same 12 buffers as before::

    [INFO FLW-0985] south clusters' scan inputs: 12 buffers kept and sized, 0 added in the gap between the rows

with no supply pin left on no net (the hook stops with FLW-0988 otherwise).
After the tree, in the tool's words::

    cts_far_sinks: u_ingress/frame_data\[16\]$_SDFF_PP0_ from clknet_leaf_26_clk_regs (45.9 um) to clknet_leaf_25_clk_regs (6.2 um)
    cts_far_sinks: u_ingress/frame_data\[42\]$_SDFF_PP0_ from clknet_leaf_33_clk_regs (41.6 um) to clknet_leaf_24_clk_regs (2.1 um)
    cts_far_sinks: u_dispatch/hdr_in_data\[223\]$_DFFE_PP_ from clknet_leaf_116_clk_regs (96.9 um) to clknet_leaf_43_clk_regs (4.4 um)
    cts_far_sinks: u_hash/state\[8\]$_DFFE_PP_ from clknet_leaf_225_clk_regs (43.7 um) to clknet_leaf_233_clk_regs (1.6 um)
    cts_far_sinks: 4 registers beyond 40 um of their leaf buffer, 4 moved

The tree builder had put each of the four on a leaf group whose buffer
stood 41.6 to 96.9 um away, while a leaf buffer of the same tree stood
within 6.2 um. The same script, run on tile_route_pass4's tree database
ahead of the rebuild, moved the same four. The placed database of
tile_route_pass4 already had u_dispatch/hdr_in_data[223] at (170.5, 140.1)
um, so placement had not moved it.

Global route
------------

Global routing cleared its overflow with extra rounds. The flow's repair
after it inserted 171 slew buffers and 711 hold buffers (972 on
tile_route_pass4), and this time the final global routes held no slew
miss::

    [INFO FLW-0986] slew on the final global routes, before round 1: 0 pins over their limit
    worst slack max -26.59
    worst slack min 3.18

Read on the global routes with the flow's SDC (probe, not a flow report),
the worst setup paths are u_cluster2/scan_in[5] (-26.6 ps, timed 50 ps
tighter than sign-off, so +23.4 ps in its terms) and two m_axis_tready
budget paths into u_egress/m_axis_tdata (-4.3 and -2.7 ps). On the first
of those, m_axis_tdata[53], a hold buffer (hold16188, HB4xp67_ASAP7_75t_R)
takes 118.4 ps at SS ahead of the D pin, while the hold path through it,
from u_egress/g_buffer_row[6].row_data[53], reads +49.5 ps at FF with it
(43.6 ps of it the buffer's): without the buffer hold would still pass by
about 6 ps there. Which repair put it in, and why it is surplus now, has
not been read. The buffer is still in the final netlist (6_final.v).

Detailed routing
----------------

Detailed routing (``5_2_route``) took 1 h 26 min on 8 threads (18.1 GB
peak) and came clean in seven iterations::

    [INFO DRT-0199]   Number of violations = 15492.   (then 1669, 1268, 58, 11, 11, 0)

Routing ECO
-----------

The fill step's repair on the routed database (flow/common/route_eco.tcl),
on the extracted layout with the flow's SDC::

    route_eco: before, on the extracted routed layout
    worst slack max -25.57
    worst slack min -4.90
    route_eco: setup violations 1, hold violations 7, slew violations 0
    eco_edits: 0 clock chain buffers taken out
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 196 hold buffers.
    route_eco: round 1, 392 nets touched, 195 wires removed
    [INFO DRT-0199]   Number of violations = 571.   (then 347, 344, 11, 0)
    route_eco: after round 1, on the extracted routed layout
    worst slack max -25.93
    worst slack min 3.61
    route_eco: setup violations 7, hold violations 0, slew violations 0
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 11 hold buffers.
    route_eco: round 2, 25 nets touched, 0 wires removed
    [INFO DRT-0199]   Number of violations = 99.   (then 12, 3, 1, 0)
    route_eco: after round 2, on the extracted routed layout
    worst slack max -26.43
    worst slack min 4.01
    route_eco: setup violations 1, hold violations 0, slew violations 0

The repair found 173 endpoints within its 4 ps hold margin where only 7
missed hold outright. The step took 1 h 41 min; the whole ``tile-final``
from detailed placement 3 h 37 min (14:12 to 17:49 UTC).

Sign-off
--------

``make -f flow/tile.mk tile-signoff SIGNOFF_RECORD=--record`` at commit
2d54a87 (flow as c8395a5), 10 jobs, 49 minutes (drc 2,793 s of it), with
the pending rows for the grid, IR drop and clock slew taken out of the
working tree ahead of the run (committed with this record). The last line::

    SIGNOFF FAIL cgra_tile (not signed off): 24 passed; failed: slack; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The one miss::

    fail output_setup/func/SS: -0.017528 ns (at least 0), u_cluster2/scan_out[1] to scan_out[20]; 1 of 356 endpoints miss, by 0.01753 ns in all

Sign-off's path: u_cluster2's clock pin at 391.1 ps, the view's clock to
scan_out[1] 597.8 ps, then 238.4 ps to the port through place10170
(BUFx5_ASAP7_75t_L), place10169 (BUFx5_ASAP7_75t_SL) and wire4146
(BUFx12f_ASAP7_75t_SL), against a budget that counts from the clock of
u_ingress/g_skid_row[0].row_data[246] (656.8 ps), the register nearest the
mean arrival in sign-off's session. Flat timing reads the same path at
-23.2 ps, with 65.6 ps of wire and 200.9 ps of slew ahead of wire4146. On
the global routes the flow's own timing had read this path at +10.1 ps,
against u_dispatch/current_desc[14] at 696.0 ps as the reference (probe, see
Global route), so neither the repair after global routing nor the routing
ECO worked on it. The fourth pass read +4.2 ps here. The path is the
output side of review finding F14 (F17); it is listed in signoff/pending
and not repaired.

Everything else passes: setup +4.7 ps at SS (m_axis_tready into
u_egress/m_axis_tdata[148]; +2.6 ps on tile_route_pass4), hold +4.0 ps at
FF (u_egress/g_buffer_row[6].row_data[171] into m_axis_tdata[171]), setup
at TT and FF +133.9 and +206.3 ps (scan_in[24] into u_cluster2/scan_in[5]);
slew worst 299.2 ps at SS against 320 (output700/Y); clock slew at TT
42.1 ps against 60 on all 6,916 clock pins (123.66 ps on tile_route_pass4);
grid with no supply pin on no net; IR drop 1.65% on VDD (at u_cluster2) and
1.45% on VSS against 2.2%; DRC and LVS clean; power 114.26 mW. bench,
coverage, mutants and gatesim stay open on the budget run (7.19 cycles per
header).

With the slack row added to signoff/pending, ``signoff run --only slack``
(its own --out, build/signoff_only/cgra_tile) read the item OPEN under it::

    SIGNOFF PARTIAL cgra_tile (not signed off): 0 passed; open: slack; not run: lock, design, bench, ...

Our own checks
--------------

``make own-checks-test own-checks sim-checks`` beside sign-off, on both
levels' final layouts (cluster of signoff_pass4); the bad cases were
rejected as before:

* audit: ``6_final.v: 34289 leaf instances of 158 cells, 0 outside the
  approved list``.
* SLVT share: 1.4% (497 of 34,280 functional instances).
* utilization: 51.9% at placement, 55.4% final of the tile's own area.
* clock trees: worst clock slew 94.5 ps at SS (172.3 ps on
  tile_route_pass4); tile register latency 606.1 to 664.4 ps at SS (skew
  58.3 ps), 364.6 to 411.9 ps at FF; cluster clock pins 367.7 to 372.5 ps at
  SS (369.8 to 411.6 on tile_route_pass4), so that the mean of all cluster
  registers lies +56.7 to +61.5 ps after the tile's mean register arrival
  (625.4 ps), and the boundary registers, by the views' 260.0 ps, +2.3 to
  +7.1 ps after it.
* flat timing: setup -23.2 ps at SS in func mode on the path above (from
  u_cluster2/u_seq/u_current.q[81]); hold +3.1 ps; across the cluster edges
  setup +328.3 ps and hold +20.1 ps; shift mode passes.
* scan shift: 31 chains at the tile, longest 1,348 flops, 0 errors; 6 in the
  cluster.
* four-state reset: both levels, netlist and RTL, 0 errors.

Excerpts of the reports are in tile_route_pass5_reports.txt and the routed
layout in tile_route_pass5_tile.png.
