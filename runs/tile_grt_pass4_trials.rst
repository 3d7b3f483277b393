tile_grt_pass4_trials
=====================

While the fourth pass's cluster routed (``make cluster-final
cluster-final-audit cluster-views`` at commit 52f37b8), the tile was taken to
global route in its own work area on early cluster views, to read the tile
placed without the global placer's routability rounds (commit 09a717d),
which had not been routed before. Flow threads 6. These are trials on early
views, not the tile's build on the routed cluster's views.

The early views came from the cluster's tree database (4_cts.odb, with the
scan stitching of commit 9a55182) through flow/cgra_tile/cluster_views.sh,
that is ORFS's generate_abstract in one session a corner. That path writes
no boundary latencies, and the tile's tree stopped on them::

    Error: cts.tcl, 90 cts_balance: .../cgra_cluster_slow.latency is missing; the tile's tree needs the cluster run's views

For the trials they were written by a scratch copy of the latency part of
flow/cgra_cluster/views.tcl, run on the same tree database with placement
parasitics and the SDC as the flow left it, driving cell included (mean
333.6 ps at SS, 246.9 ps at TT, 199.4 ps at FF over 659 registers). The
final views are written by views.tcl itself.

Trial 6: placed without routability rounds
------------------------------------------

Placement converged. The tree step balanced the clusters with 14 buffers
ahead of their clock pins (the tile's mean register latency 691.8 ps at SS)
and inserted 1,299 hold buffers. Global routing then needed 22 of its 30
extra rounds to clear the overflow, all of it horizontal over the lower
header SRAM row and the strip east of it (x 172.7 to 215.5 um, y 86.6 to
168.7 um, 92 gcells at round 5), and ended with none (M3 39.65%, M5 35.97%,
M6 26.13%). The repair after it found 185 slew violations (334 buffers) and
then 1,780 hold violations, the worst at the header SRAMs::

    110 |      33 |      21 |            0 |    +0.0% | -165.519 | -42003.078 | u_header_buffer/g_bank[0].u_high/u_ram/we_in

It was stopped there. A probe from the same tree database (pin access,
global route with the flow's arguments and hooks, global-route parasitics)
read the cause on the clock side: the subtree that crosses the header SRAMs
had been rerouted in the overflow rounds::

     4   44.60   11.18   22.62  382.46 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     2   14.83   20.02  117.89  500.35 ^ clkbuf_4_12_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     5   51.17   14.16   30.18  530.52 ^ clkbuf_5_25__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
    14   40.11   26.96  133.32  663.84 ^ clkbuf_leaf_134_clk_regs/Y (BUFx12_ASAP7_75t_L)
                 65.08   26.76  690.60 ^ u_header_buffer/g_bank[0].u_high/u_ram/clk (fakeram_256x128)
    ...
                               -174.12   slack (VIOLATED)

and the same leaf clocks u_egress's registers behind u_cluster3
(``u_egress/data_pin[900]``, -169.75 ps). An earlier probe of the same
database, global routing without pin access, had those two nets at 21.8 fF
and 21.3 fF and the path at +6.7 ps, so the loss comes from the reroutes,
not from the tree as built.

The SRAMs block M1 to M4 (their LEF's obstructions), so over the header
block the only horizontal layer is M6, which the platform's flat 25% and the
tile's M6 straps derate by 32%. The east column's pins cross the west column
there by design (doc/plan.rst, Floorplan of the tile), and so does the tree.

Trial A: routability rounds back on
-----------------------------------

Placement with ``GPL_ROUTABILITY_DRIVEN=1`` on the same views diverged, as in
CI on commit 088e3d2::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1012] Total routability artificial inflation: 1917.48 (+50.88%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Trial B: 10% on M6
------------------

From trial 6's tree database, global routing with M6 adjusted by 10% in
place of 25% (M6 derated 12.31%): 8 gcells over overflow at round 5, all at
x 205.2 to 210.9 um, cleared in 9 rounds, final usage M3 38.63%, M5 34.30%,
M6 22.67%. The two paths above::

    u_header_buffer/g_bank[0].u_high/u_ram/wd_in[27]    +11.96 ps (was -174.12)
    u_egress/data_pin[900]$_DFF_P_/D                    +20.93 ps (was -169.75)
    worst slack min                                     -20.17 ps before repair, -48.21 after repair_design
    repair_design: 111 slew violations, 232 buffers in 108 nets (185 and 334 in trial 6)

The tile now keeps 10% on M6 in its global routing
(``GRT_LAYER_ADJUSTMENTS`` in flow/cgra_tile/config.mk, applied by
flow/cgra_tile/global_route_pre.tcl), and places without routability rounds as
before. The cluster keeps the platform's adjustments.

Trial B was then taken through the flow's own global-route step
(``do-5_1_grt`` in a copy of the work area, at commit 3c19c52, with the same
adjustment): the same 111 slew violations and 232 buffers, 13 setup
endpoints repaired, and hold repair from 960 endpoints (worst -46.2 ps at
``core_stage1_n``, with the 4 ps margin) to the tool's final line::

    final |       0 |      11 |            0 |    +0.1% |   3.400 |   0.000 | u_egress/data_pin[791]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Detailed routing on 8 threads went from 14,599 violations after its initial
pass to 1,776 and 1,186 after the first two optimization iterations, and was
stopped in the third (about 70 minutes in, beside the cluster's routing) to leave the
machine to the cluster's fill step and CI. Whether M6 at 10% routes clean
in detail is therefore still to be read, on the tile's build on the final
views.

Trial B's detailed routing was run again from its global-route database on
6 threads (``do-5_2_route`` in the copy of the work area, flow as of commit
260a10e), beside the cluster's fill step: the same 14,599 violations after
the initial pass and 1,776 after the first optimization iteration as on 8
threads, about 40 minutes each. It was stopped in the second iteration once
the cluster's views were written, to leave the cores to the tile's build on
them.
