route_eco_trials
================

Trials of the repair on the routed database (flow/common/route_eco.tcl,
sourced ahead of fill), on copies of the second pass's routed databases
(5_2_route.odb of signoff_pass2) in scratch work areas, with the flow's
settings: hold margin 4 ps, slew margin 10%, 8 threads for the cluster and 6
for the tile. They decided how the step extracts and what it routes again.

Extraction in the router's session
----------------------------------

The first version extracted the routed layout in the step's own session, as
the first pass's ECO stage had done (cluster_n8_route). The repair inserted
203 hold buffers and 2 slew buffers, resized one cell and moved the two
MAJIxp5 cells, so 410 nets were touched. The detailed router then read the
layout with most of the block in violation::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 0 violations.
        Completing 30% with 660742 violations.

The first pass's stage had stopped the same way (619,586). With the guides
of every untouched net cleared and extraction still in the session, the count
was 660,735. With the same edits and the SPEF of that extraction read from a
file, in a session that did not extract, it was::

        Completing 30% with 669 violations.

so the step now extracts in a session of its own (a child openroad that
reads the database the step writes) and only reads the SPEF.

Guides
------

With extraction out of the session, clearing the guides of the untouched
nets (so that only touched nets would be routed again) gave 1,718 markers
after the first iteration of the cluster and 1,588 by mid-way through the
second, against 1,740 and 1,387 with every guide kept. The tile's trial gave
2,550, 430, 366, 12 and 5 with every guide kept. Kept guides let the router
move an untouched net that a new cell now crosses, so the step keeps them.

Time
----

On the cluster the first three iterations each pass over the whole block
and take about 12 minutes on 8 threads (the tile's about 10, 3 and 2.5 on
6); the later ones work only where markers are. In the tile's trial, 5
markers stayed from the fourth iteration on, at about 50 s an iteration, so
the default 64 iterations would add most of an hour for nothing. The step
stops the router at 12 iterations and gives a marker that stays one fresh
route of its nets.

Tile edits and repair
---------------------

In the tile's trial on its second-pass database and views, the mean register
arrival on clk was 654.4 ps at SS, as sign-off measured (0.6544 ns). The
edit took three delay buffers out of the chain ahead of the ingress skid
row 1 clock gate, whose latest register lay 79.2 ps after the mean::

    eco_edits: u_ingress/g_skid_row\[1\].u_row_gate.u_icg latest register 79.2 ps after the mean, 3 chain buffers taken out

Hold on the extracted layout before the repair was -10.88 ps, as in
sign-off; after the edit the repair found 188 endpoints under its 4 ps
margin and inserted 7 hold buffers. The scan_in path into u_cluster0, timed
50 ps tighter in the flow, was -23.65 ps and three resizes brought it to
+3.2 ps. repair_design resized 63 cells and inserted 15 buffers for 160 slew
misses against the 10% margin.
