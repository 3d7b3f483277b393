signoff_pass4
=============

The fourth pass rebuilds both levels from the checkout on a new machine,
with the flow's changes since the third pass (README, State). The steps of
``make signoff`` ran one by one in one build area, not as one ``make
signoff`` on a clean clone: the cluster was placed at commit 088e3d2, routed
at 52f37b8 and filled, with its views written, at 260a10e; its sign-off ran
at 260a10e. Flow threads 6, detailed routing 8. Excerpts of the reports are
in signoff_pass4_reports.txt and the cluster's layout in
signoff_pass4_cluster.png.

Cluster
-------

Routing (``5_2_route``, 3 h 30 min on 8 threads) left one M1 spacing
marker. The fill step, with the routing ECO (flow/common/route_eco.tcl), ran
three times:

=======  ===============================================  ==========================
Attempt  Router stopped on (DRT-1231)                     Net routed again next
=======  ===============================================  ==========================
1        scan enable of an inbox row register (q[165])    net5762
2        D pin of an outbox slice register (q[33]), in    u_seq/u_outbox/_1416_
         the third iteration at 70%
3        passed
=======  ===============================================  ==========================

The second stop, in the tool's words::

    [ERROR DRT-1231] Pin u_seq/u_outbox/g_row\[2\].g_slice\[0\].u_slice.q\[33\]$_SDFF_PP0_/D does not have access point

Each attempt starts from the routed database and makes the same repair; the
first two took about 50 minutes each to their stop, the third 2 h 39 min in
all (``Took 9513 seconds``, 707% CPU on 8 threads, 21.1 GB), with the tile's
detailed-routing trial beside it for its last 80 minutes. On the extracted
routed layout, with the flow's SDC::

    route_eco: before, on the extracted routed layout
    worst slack max 8.25
    worst slack min -0.12
    [INFO RSZ-0046] Found 187 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 188 hold buffers.
    route_eco: round 1, 385 nets touched, 196 wires removed
    [INFO DRT-0199]   Number of violations = 1573.   (iterations 0 to 6: 1573, 1333, 1324, 9, 2, 2, 0)
    route_eco: no marker left
    route_eco: after round 1, on the extracted routed layout
    worst slack max 7.53
    worst slack min 3.10

One round sufficed, and the router's marker count went to none in its
seventh iteration, so the step's fresh route of marker nets did not run.
The edits parted one MAJIxp5/NAND5xp2 pair, as on the third pass.

The views were then written by flow/cgra_cluster/views.tcl, one corner a
session, without the SDC's driving cell and with setup found at 250 ps of
input slew. The boundary registers' mean clock latency (659 registers):
260.0 ps at slow, 195.8 ps at typical, 159.5 ps at fast. The third pass's
early trial views, with the driving cell, had read 333.6 ps at slow; the
difference is the driving cell's delay into the clock port.

Sign-off (``make cluster-signoff SIGNOFF_RECORD=--record``, 45 minutes
beside the tile's build)::

    SIGNOFF PASS cgra_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  =================  =================
Figure (sign-off report)        Third pass          Fourth pass
==============================  =================  =================
Setup slack, func SS            +36.7 ps            +46.3 ps
Hold slack, func FF             +3.5 ps             +3.1 ps
Router markers                  0                   0
Placed cells                    47,990              48,092
Utilization of the core         58.3%               58.4%
Wire length                     296,504 um          296,823 um
Power                           19.48 mW            19.50 mW
IR drop                         0.127%              0.202% (1.42 mV)
Port-register skew              24.5 ps             42.2 ps (limit 58.8)
Clock skew / clock slew         not read            99.4 ps / 55.4 ps
Lines, branches, mutants        100, 100, 100%      100, 100, 100%
==============================  =================  =================

The worst setup path is inside a compute PE (``g_cpe[5].u_pe/u_current.q[22]``
to ``u_datapath.q[25]``); the worst hold path runs between two rows of the
inbox (``u_seq/u_inbox/g_entry[0].g_row[1]`` to ``g_row[0]``).

Our own checks on the cluster's final layout, each run by hand for the
cluster alone with the command that its make target gives, narrowed to the
cluster's arguments (the tile's final layout does not exist yet):

- approved-list audit (``make cluster-final-audit``): 48,096 leaf
  instances of 179 cells, 0 outside the list;
- SLVT share (scripts/slvt_share.py): 0.0% of 48,092 functional instances;
- utilization (scripts/utilization.py): 53.9% at placement (target 54%),
  58.4% final;
- scan shift (scripts/scan_shift.py): PASS, 6 chains, longest 1,348 flops,
  0 errors;
- four-state reset (scripts/reset_x.py, netlist): PASS, 7 outputs, 3 of them
  control, none unknown;
- clock trees (scripts/clock_tree_report.py), the same in both modes:
  8,089 sinks, insertion delay 267.1 to 367.3 ps at slow (skew 100.2 ps)
  and 149.7 to 210.4 ps at fast (60.6 ps), the four SRAM clock pins at
  335.5 to 345.7 ps at slow; worst clock-path slew 96.2 ps, at the root
  buffer's input, where the SDC sets no clock-path limit.

Flat timing across the hierarchy needs the tile and has not run.

Tile
----

The tile was built from synthesis on these views (``rm -rf
build/flow/cgra_tile`` and ``make tile-final tile-final-audit`` at 260a10e).
The tree step balanced the four cluster clock pins to the tile's mean
register latency (624.6 ps at SS) with 16 buffers ahead of them; the last
gaps were -3.8 to +0.2 ps at SS and -15.1 to -5.8 ps at FF. Global routing
with M6 kept at 10% cleared its overflow in 10 extra rounds (final usage
M3 37.33%, M5 35.36%, M6 23.89%, no overflow). Its repair then:

- slew: 103 violations, 187 buffers in 94 nets (111 and 232 on the early
  views of trial B);
- setup: 8 endpoints, the worst ``u_cluster2/scan_in[1]`` at -22.1 ps,
  repaired to -13.3 ps at ``u_cluster2/scan_in[5]`` with the flow's SDC,
  which times the scan_in ports 50 ps tighter than sign-off;
- hold: 1,080 endpoints under the 4 ps margin (worst -31.4 ps at
  ``u_egress/data_pin[845]`` SI), repaired to +3.35 ps with 10 buffers
  (RSZ-0064: not all within the margin).

A probe of that global-route database (our own session: global-route
parasitics, sign-off's functional case analysis) found three cluster scan
inputs over the 250 ps that the views allow at their data inputs, the first
two over the specification's 320 ps as well::

    Pin                                   Limit   Slew  Slack
    u_cluster2/scan_in[5]                 250.0  433.2 -183.2 (VIOLATED)
    u_cluster0/scan_in[1]                 250.0  279.6  -29.6 (VIOLATED)
    u_cluster2/scan_in[0]                 250.0  251.5   -1.5 (VIOLATED)

The probe read constraints/cgra_tile.sdc outside the flow, without the
port budgets' mean-arrival reference, so only its slews and wire delays are
used here.

The cluster's scan pins sit 18 um above its south edge on the side that
faces the spine, and the tile's scan ports on its north edge, at x 151.8 to
178.7 um. The nets to the two south clusters therefore run about 245 um down
the spine, across the header SRAMs, where no buffer can be placed::

    scan_in[24] (in)                          9.1  597.1
    wire4340/Y (BUFx12f_ASAP7_75t_SL)  55.5 fF  22.7  619.7
    u_cluster2/scan_in[5] (cgra_cluster)     427.5 slew  142.4  762.1

The setup repair, whose worst endpoints were these scan inputs, which the
flow's SDC times 50 ps tighter than sign-off, had removed 3 buffers
(RSZ-0059). A trial of the same global-route step in
a copy of the work area, with the scan_in ports at sign-off's input delay
(588 ps in place of 638 ps in 4_cts.sdc), removed none and still left
``u_cluster2/scan_in[1]`` at 444.2 ps behind a BUFx12f that drives 51.1 fF,
and its setup at -21.8 ps; so the margin is not the cause, the length of the
wire is.

The placed database (3_place.odb) has every one of these twelve pins
driven by a BUFx5 placement buffer near the gap between the cluster rows
(y 114.6 to 127.5 um). In the tree's database (4_cts.odb) three of them on
each south cluster are gone, and those pins are driven by wire buffers that
stand by the north-edge ports (``wire4340`` at y 262.3 um and others), so
the tree step's setup repair, which the flow's 50 ps margin on these ports
drives, took them out.

Trial D ran the same global-route step in a copy of the work area on that
tree database with one BUFx12f added in the gap, marked dont-touch, on each
of the six pins whose driver stood beyond the gap (the flow's SDC as
committed). The cluster pins dropped out of the slew report, and the path
into ``u_cluster2/scan_in[5]``, the worst setup endpoint, read::

         1   35.8   13.3   21.0 1360.3 v wire4340/Y (BUFx12f_ASAP7_75t_SL)
                   203.6   67.8 1428.1 v spine_u_cluster2_scan_in_5_/A (BUFx12f_ASAP7_75t_SL)
         1   20.2   29.3   46.6 1474.7 v spine_u_cluster2_scan_in_5_/Y (BUFx12f_ASAP7_75t_SL)
                    70.7   21.2 1495.9 v u_cluster2/scan_in[5] (cgra_cluster)
    -17.3   slack (VIOLATED)

with the flow's 50 ps margin on the port.

Two other pins, in the header buffer, went over 320 ps in that trial
(``u_header_buffer/place8414/A`` at 536.1 ps, driven by ``_0953_``); they
were not present in the build's own global-route result and were not looked
into further.

The tile's detail-placement hook (flow/cgra_tile/detail_place_pre.tcl) now
marks dont-touch the buffer that drives each of these pins from the gap or
south of it, and adds one in the gap where the driver lies beyond it. On
the build's detail-placement input it kept 12 buffers and added none; on
the tree database it kept 6 and added 6, as in trial D.

The tile was then rebuilt from synthesis with the hook, to global route
(``rm -rf build/flow/cgra_tile`` and ``make tile-grt`` at commit 315fca4),
beside CI::

    [INFO FLW-0985] south clusters' scan inputs: 12 buffers kept, 0 added in the gap between the rows

Global routing again cleared its overflow in 10 rounds (M3 37.26%, M5
35.30%, M6 23.99%), and its repair found 97 slew violations (183 buffers).
The cluster scan pins are within their limits (84.5 ps at
``u_cluster2/scan_in[5]``), and two pins in the header buffer read just over
320 ps (326.2 ps at ``u_header_buffer/_1456_/A2``). Setup is now short on
that scan input, since the kept buffer is the BUFx5 that placement chose and
dont-touch keeps repair from sizing it::

                   140.9   46.6 1441.6 v place10215/A (BUFx5_ASAP7_75t_L)
         1   17.0   47.8   66.7 1508.3 v place10215/Y (BUFx5_ASAP7_75t_L)
                    84.5   24.0 1532.3 v u_cluster2/scan_in[5] (cgra_cluster)
                          -35.3 1471.1   library setup time
                                 -61.2   slack (VIOLATED)

With the flow's 50 ps margin on the port taken off, that is -11.2 ps in
sign-off's terms, where trial D's BUFx12f in the gap gave +32.7 ps. The
next step is to size each kept buffer to BUFx12f in the hook, as in trial
D, before marking it; that has not been tried. Hold after the repair is
+3.40 ps on the flow's figures (15 buffers).

Detailed routing of the first build, without that hook, read 16,259 violations
after its initial pass and 1,738 after the first optimization iteration
(14,599 and 1,776 on trial B's early views); it was then stopped, 68
minutes in, to leave the cores to CI and to the rebuild with the hook. The
tile's detailed routing with the hook, its fill step, sign-off and our own
checks of the tile, and flat timing, have not run on the fourth pass.
