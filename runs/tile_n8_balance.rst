tile_n8_balance
===============

A test run of ``cgra_tile`` from synthesis to GDS in a scratch work area, on
the routed cluster views of cluster_n8_route, to judge the tile's clock
balance against its clusters and the flow SDC's changes before the second
full pass. Commits 3d35c1d (flow) and the SDC of that commit; 6 flow threads,
beside other runs. Not a sign-off run: the figures below are the flow's own
and those of our flat timing and clock-tree scripts.

Cause
-----

On tile_n8_route the tile's registers sat 71 to 118 ps (SS) after the
clusters' registers, and flat timing failed hold on 194 paths out of the
clusters. The tree builder balances the tile's registers to each cluster
clock pin plus the ``max_clock_tree_path`` of the cluster's Liberty view,
which is its latest register (387.4 ps at SS, 216.6 ps at FF). The registers
at the cluster's ports sit earlier: the cluster's view run now measures their
mean clock latency, 315.8 ps at SS and 181.0 ps at FF over 659 registers
(flow/cgra_cluster/views.tcl, cgra_cluster_CORNER.latency).

Balance
-------

After the tree, flow/cgra_tile/cts_balance.tcl added BUFx12 buffers ahead of
each cluster clock pin until the gap between the tile's mean register
latency and the cluster's boundary latency (pin arrival plus the view run's
figure) was as small as a buffer allows at the worse corner. The tool's own
lines, first and last round::

    cts_balance: round 0 u_cluster0 pin 329.1 ps, boundary 644.9 ps, tile 736.0 ps, gap 91.0 ps at SS and 55.3 ps at FF
    cts_balance: round 0 u_cluster1 pin 328.8 ps, boundary 644.6 ps, tile 736.0 ps, gap 91.4 ps at SS and 18.1 ps at FF
    cts_balance: round 0 u_cluster2 pin 321.9 ps, boundary 637.7 ps, tile 736.0 ps, gap 98.2 ps at SS and 51.9 ps at FF
    cts_balance: round 0 u_cluster3 pin 332.0 ps, boundary 647.8 ps, tile 736.0 ps, gap 88.1 ps at SS and 36.6 ps at FF
    cts_balance: round 4 u_cluster0 pin 418.2 ps, boundary 734.0 ps, tile 734.9 ps, gap 1.0 ps at SS and 0.9 ps at FF
    cts_balance: round 3 u_cluster1 pin 405.5 ps, boundary 721.3 ps, tile 734.9 ps, gap 13.6 ps at SS and -26.7 ps at FF
    cts_balance: round 4 u_cluster2 pin 413.5 ps, boundary 729.3 ps, tile 734.9 ps, gap 5.6 ps at SS and -3.4 ps at FF
    cts_balance: round 6 u_cluster3 pin 413.8 ps, boundary 729.6 ps, tile 734.9 ps, gap 5.3 ps at SS and -2.1 ps at FF
    cts_balance: 17 clock buffers ahead of the cluster clock pins

The first buffer ahead of u_cluster3 made its pin 29 ps earlier, since it
split a long wire from the tree; the script then takes its first guess of a
buffer's delay (22 ps at SS, 13 at FF) instead of the measured step.

Placement and routing
---------------------

With ``test_mode`` free in the flow SDC from the start, global placement
diverged (``[ERROR GPL-0305] RePlAce diverged during gradient descent
calculation``). A control run with the previous SDC and one with test_mode
held at 0 through placement both converged, so the SDC now frees it only once
the tree is built. After the tree the repair inserted 2,864 hold buffers
(1,122 on tile_n8_route), most on scan links into the egress buffer rows,
and the repair after global routing 868 more, for setup +10.5 ps and hold
+4.0 ps on the flow's estimates. Global routing had no overflow (M3 at
39.4%), and detailed routing ended with no violation.

Flat timing and the trees
-------------------------

``make flat-timing clock-tree`` on this tile and the routed cluster of
cluster_n8_route (build/checks_A):

======  ======  =====  =============  =============  ==============================
Mode    Corner  Check  tile_n8_route  this run       Across the cluster edges
======  ======  =====  =============  =============  ==============================
func    slow    setup  -66.2          +35.5          +165.3 (was -66.2)
func    fast    hold   -46.6          -16.4          -13.5 (was -21.1)
======  ======  =====  =============  =============  ==============================

The worst hold (-16.4 ps) is inside u_cluster1, at the inputs of an SRAM, as
in the cluster's own run. Across the edges, 123 paths out of u_cluster0,
u_cluster2 and u_cluster3 into the tile's port registers (``*_pin``) missed
hold by up to 13.5 ps, where the repair on the clusters' views had left at
least +4 ps. The launching registers sit behind the cluster's output clock
gate, 133 ps after the cluster's clock pin at FF against a boundary mean of
181 ps. The flow SDC now keeps 20 ps more hold at those 1,292 port registers
(commit 56a7f3e).

The clock-tree report put the clusters' mean register arrival within
-8.8 to +9.1 ps of the tile's mean at SS (71 to 118 ps late before), and
within -8.0 to +46.8 ps at FF. The outlier is u_cluster1, whose clock pin had
383 ps of slew at SS after routing (176.5 ps on tile_n8_route): the balance
buffers stood at the tree's driver, and the last of them drove the long wire
to the pin. They now stand 3 um outside the cluster edge in front of the pin
(commit 921ea1a), so the tree's driver keeps that wire as before.
