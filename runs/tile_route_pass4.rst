tile_route_pass4
================

The fourth pass's tile, rebuilt from its detailed placement on the fourth
pass's cluster views (signoff_pass4), with two changes to the tile's flow:
the scan-buffer hook in flow/cgra_tile/detail_place_pre.tcl now sizes each
buffer that it keeps to BUFx12f_ASAP7_75t_SL before marking it dont-touch,
and flow/cgra_tile/global_route_post.tcl repairs slew once more on the final
global routes. The steps ran one by one in the build area of signoff_pass4,
at commits d5622ca (detailed placement to the clock tree) and 9035c8a (global
route on), flow threads 6, detailed routing 8.

Detailed placement and clock tree
---------------------------------

The hook, in the tool's words::

    [INFO FLW-0985] south clusters' scan inputs: 12 buffers kept and sized, 0 added in the gap between the rows

The hook runs again after legalization (detail_place_post.tcl). Its first
form sized each kept buffer there too and stopped the step::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance place10217

so it now sizes a buffer only where it is not yet the spine buffer. The
tree step's repair inserted 2,984 hold buffers and left setup at -37.7 ps
with the flow's SDC, which times the scan_in ports 50 ps tighter than
sign-off does.

Global route
------------

Global routing cleared its overflow in 10 rounds (M3 37.8%, M5 35.2%, M6
23.8%). The flow's repair after it inserted 204 slew buffers and 972 hold
buffers. The incremental routing after the hold buffers then took some
header-buffer write-data nets, from their inverters in the south half of the
spine to their buffers north of the row gap, on a detour down M2 and M3 (the
guide of ``u_header_buffer/bank_wdata[235]`` steps from x 197.8 um west to
x 161.3 um before it turns north), and at the end of the flow's step seven
pins read over 320 ps on the global routes::

    u_header_buffer/place8413/A           320.0  691.6 -371.6 (VIOLATED)
    u_header_buffer/place8402/A           320.0  420.7 -100.7 (VIOLATED)
    u_header_buffer/_0954_/Y              320.0  412.0  -92.0 (VIOLATED)
    u_header_buffer/place8424/A           320.0  388.5  -68.5 (VIOLATED)
    place9124/A                           320.0  346.9  -26.9 (VIOLATED)
    u_header_buffer/place8414/A           320.0  333.7  -13.7 (VIOLATED)
    u_header_buffer/_1466_/A2             320.0  326.3   -6.3 (VIOLATED)

The routing ECO is not expected to mend these, since it places a new buffer
on the wire that it estimates from the pins, not on the routed one (a
reading of the tool, not tried here); on the third pass it only resized
such drivers (signoff_pass3). The new hook repairs slew on the
final global routes with the flow's 25% margin; one round sufficed::

    [INFO FLW-0986] slew on the final global routes, before round 1: 7 pins over their limit
    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0039] Resized 8 instances.
    [INFO RSZ-0038] Inserted 19 buffers in 13 nets.
    [INFO FLW-0986] slew on the final global routes, before round 2: 0 pins over their limit

Read on the global routes with the flow's SDC (probe, not a flow report),
the worst setup paths all end at the south clusters' scan inputs, and hold
misses at one header SRAM input::

    u_cluster2/scan_in[5] (cgra_cluster) 1518.4 1533.2  -14.8 (VIOLATED)
    u_cluster0/scan_in[5] (cgra_cluster) 1476.0 1479.7   -3.7 (VIOLATED)
    u_cluster0/scan_in[1] (cgra_cluster) 1490.6 1491.6   -1.0 (VIOLATED)
    u_header_buffer/g_bank[0].u_low/u_ram/wd_in[97] (fakeram_256x128)  465.8  462.2   -3.5 (VIOLATED)

Without the flow's 50 ps on the scan_in ports, the first is +35.2 ps. The
sized spine buffer takes 44.9 ps where the kept BUFx5 took 66.7 ps, and the
cluster pin reads 75.1 ps of slew (84.5 ps with the BUFx5, 433 ps without
the hook)::

               196.1   65.2 1465.4 v place10215/A (BUFx12f_ASAP7_75t_SL)
         1   18.4   26.4   44.9 1510.2 v place10215/Y (BUFx12f_ASAP7_75t_SL)
                75.1   23.0 1533.2 v u_cluster2/scan_in[5] (cgra_cluster)

Detailed routing
----------------

Detailed routing (``5_2_route``) took 1 h 47 min on 8 threads (17.9 GB
peak) and came clean in eight iterations::

    [INFO DRT-0199]   Number of violations = 15441.   (iterations 0 to 7: 15441, 1999, 1449, 44, 4, 3, 3, 0)

Routing ECO
-----------

The fill step's repair on the routed database (flow/common/route_eco.tcl),
on the extracted layout with the flow's SDC::

    route_eco: before, on the extracted routed layout
    worst slack max -4.38
    worst slack min -6.81
    route_eco: setup violations 4, hold violations 24, slew violations 0
    eco_edits: u_ingress/g_skid_row\[0\].u_row_gate.u_icg latest register 62.6 ps after the mean, 3 chain buffers taken out
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 85 hold buffers.
    route_eco: round 1, 179 nets touched, 93 wires removed
    [INFO DRT-0199]   Number of violations = 575.   (then 365, 360, 1, 0; 53 min)
    route_eco: after round 1, on the extracted routed layout
    worst slack max -5.10
    worst slack min 3.78
    route_eco: setup violations 1, hold violations 0, slew violations 0

The setup miss is u_cluster2/scan_in[5], which the flow times 50 ps
tighter than sign-off; its spine buffer is dont-touch, and repair cannot
reach it otherwise. A second round followed, since the step keeps 4 ps of
hold in hand (4 hold buffers).

Sign-off
--------

``make -f flow/tile.mk tile-signoff SIGNOFF_RECORD=--record`` at commit
9035c8a, 10 jobs, about 40 minutes (drc 2,386 s of it). The last line::

    SIGNOFF FAIL cgra_tile (not signed off): 21 passed; failed: grid, ir, clocks, electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Slack passes at every corner and mode: setup +2.6 ps at SS (m_axis_tready
into u_egress/m_axis_tdata[168]), output setup +4.2 ps (u_cluster2/scan_out[1]
to scan_out[20]), hold +2.5 ps at FF (s_axis_tdata[197] into u_ingress).
Setup at TT and FF binds on scan_in[24] into u_cluster2/scan_in[5] (+155.0
and +226.0 ps). The third pass read setup +24.4 ps at SS; why the
m_axis_tready budget path now binds at +2.6 ps has not been read. Slew passes at every corner (worst 222.8 ps at SS against
250, 278.6 ps at FF against 320), port-register skew 17.1 ps at SS, DRC (258
rules, 189 windows) and LVS clean, power 114.3 mW on the workload at TT.

The misses:

* grid: ``24 supply pins are on no net of their kind (global_connect ties
  cells that were added late): place10207/VDD, place10207/VSS, ...``. These
  are the 12 buffers that the scan-buffer hook sized and marked: swapMaster
  gives a cell new supply pins, and global_connect leaves a dont-touch cell
  alone. The hook now ties the supplies before the mark and checks them
  (FLW-0988), tried on the placed database (24 pins on VDD and VSS); the
  tile has not been rebuilt from detailed placement with it.
* ir: ``the current of place10207, place10209, place10210 and 9 more cannot
  be counted, since their supply pins are on no supply net``, the same cause.
* clocks: ``slew/func/TT: 123.66 ps (at most 60),
  u_dispatch/hdr_in_data[223]$_DFFE_PP_/CLK; 1 of 6916 pins over``, and the
  same in shift mode. The register stands at (170.5, 140.1) um, and its
  leaf net clknet_leaf_116_clk_regs already in the tree step's database
  runs from clkbuf_leaf_116_clk_regs at (171.0, 236.0) um, beside the seven
  u_cfg_bus registers at y 250 to 253 um that it also drives (review finding
  F15).
* electrical: ``nothing fails under the pending row
  cgra_tile:electrical:slew/*: remove the row``; the third pass's slew misses
  are gone, and the row is removed.
* bench, coverage, mutants and gatesim stay open on the budget run (7.19
  cycles per header), as on the third pass.

With the pending rows brought up to date, ``signoff run --only
grid,clocks,electrical`` (its own --out) read grid and clocks OPEN under
their new rows and electrical PASS. The ir row was not read that way, since
its check needs the power run.

Our own checks
--------------

``make own-checks-test own-checks sim-checks`` beside sign-off, on both
levels' final layouts (cluster of signoff_pass4):

* audit: ``6_final.v: 34483 leaf instances of 158 cells, 0 outside the
  approved list``.
* SLVT share: 1.4% (498 of 34,474 functional instances).
* utilization: 51.9% at placement, 55.4% final of the tile's own area.
* clock trees: tile register latency 608.6 to 668.4 ps at SS (skew 59.9
  ps), 366.3 to 414.7 ps at FF; cluster clock pins 369.8 to 411.6 ps at SS,
  so that the mean of all cluster registers lies +57.4 to +99.1 ps after the
  tile's mean register arrival. The tile balances the clusters' boundary
  registers, whose mean latency the views give as 260.0 ps, and by that
  figure they lie +2.9 to +44.7 ps after it (u_cluster2 last; its pin read
  359.0 ps at the tree step and 411.6 ps routed).
* flat timing: setup -0.3 ps at SS in func mode, on u_cluster2's
  scan_out1_buffer to scan_out[20]; hold +2.5 ps; across the cluster edges
  setup +318.5 ps and hold +14.9 ps; shift mode passes.
* scan shift: 31 chains at the tile, longest 1,348 flops, 0 errors; 6 in the
  cluster.
* four-state reset: both levels, netlist and RTL, 0 errors.

Excerpts of the reports are in tile_route_pass4_reports.txt and the routed
layout in tile_route_pass4_tile.png.
