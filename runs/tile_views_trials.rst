tile_views_trials
=================

The fourth pass began on a new machine with no build area, so both levels
are being rebuilt from the checkout. While the cluster routed (``make
cluster-final cluster-final-audit cluster-views`` at commit f5731d5, flow
threads 6, detailed routing 8), the tile was tried to global route in a
scratch work area on early cluster views, to judge three changes aimed at
the third pass's open items: flat setup 59.8 ps short into a cluster scan
input, flat hold 3.6 ps short out of u_cluster1, and 9 slews over 320 ps on
the dispatch bus. These trials are estimates on views of the cluster's tree
database (early abstract, placement parasitics), not of its routed layout.

Driving cell in the views
-------------------------

views.tcl read the cluster's SDC, which sets a BUFx2 driving cell on every
input, and then ``set_drive 0 [all_inputs]``. A probe on the cluster's placed
database gave the same input slew and delay at ``hdr_in_valid`` before and
after ``set_drive 0`` and ``set_input_transition 0`` (10.80 ps and 1.91 ps),
so neither takes a driving cell away. The views of the third pass therefore
carried the BUFx2's delay into the clock path of every arc. Written on the
cluster's tree database at SS:

=================================  ==============  ====================  =========================
Figure                             As before       No driving cell,      No driving cell,
                                                   ideal inputs          setup at 250 ps of slew
=================================  ==============  ====================  =========================
``max_clock_tree_path``            362.9 ps        309.6 ps              309.6 ps
Boundary registers' mean latency   333.0 ps        281.4 ps              281.4 ps
hdr_in_data[255] setup (rise)      -119.0 ps       -86.0 ps              -33.9 ps
hdr_in_data[255] hold (rise)       158.1 ps        122.4 ps              122.4 ps
scan_in[0] setup (rise)            -202.6 ps       not read              -193.7 ps
=================================  ==============  ====================  =========================

The views are now written from a copy of the SDC without the
``set_driving_cell`` lines, setup is found at 250 ps of input slew and hold
at an ideal edge, and flow/cgra_cluster/view_limits.py gives each data input
a ``max_transition`` of 250 ps (commit a3d6c54).

Placement trials
----------------

==  ===========================================  =======  =================================================
#   Views and flow                               Threads  Global placement
==  ===========================================  =======  =================================================
1   as before, pins held to 150 ps               4        converged; repair_design buffered 7 nets (18 buffers)
2   no driving cell, 250 ps, pins held to 250    3        diverged (overflow 0.84, penalty 1.6e11 at 4940), stopped
3   as 2                                         6        diverged after 28 routability rounds, stopped
4   no driving cell, ideal inputs, no limit      6        converged after 23 rounds, 51.6%
5   as 2, the SDC read again at placement        6        converged after 25 rounds, 52.3%
==  ===========================================  =======  =================================================

Every run, the CI's too, ends its routability rounds with "could not reach
target" and a GPL-0324 divergence warning (HPWL up 29 to 37%), so this
tile's global placement is close to the edge. Between trials 3 and 4 a probe
found why placement saw the crossings as critical::

    with the SDC that the flow carries:  wns max -236.94   tns max -12220.37
      u_apb/read_data[5]$_SDFFE_PN0P_/D   -236.94 (VIOLATED)   clk to apb_clk, 8 ps apart
    with constraints/cgra_tile.sdc read again:  wns max 0.00   tns max 0.00

The scan swap after the floorplan destroys each flop before it creates its
twin, and the SDC written after it keeps only the reset synchronizers and
the clusters in the ``set_max_delay`` lists between clk and apb_clk. The
flow reads the SDC again only after the tree. Reading it again in the swap's
own session crashed OpenSTA (signal 11 in ``PathDelay::mergeable``), so the
tile's global placement now reads it at its start (commit 2f39ad6), and
trial 5 converged with the new views.

Trial 5's placement failed the floorplan check once::

    FAIL  cgra_tile:scan  31 chains (wants 31), ... scan_in[10] reaches no scan_out and 10 more

The chain was whole: scan_in[10] reached u_cluster0's scan_in[3] through
five buffers, two for long wires and three from timing-driven placement,
and the check followed at most four. It now follows up to twelve.

Global route of trial 5
-----------------------

After the tree the balance left 10.6 to 14.2 ps at SS between the clusters'
boundary registers and the tile's mean. Global routing had no overflow (M3
40.6%, M5 36.7%). The repair after it, with 25% of slew in hand, found 434
slew violations and inserted 698 buffers in 381 nets (28 on the third pass
with 10%) and 404 hold buffers. Read on global-route parasitics with the
flow's SDC::

    worst slack max -14.2   (u_cluster3/scan_in[4], which the flow times 50 ps tighter than sign-off)
    worst slack min 3.7
    u_cluster0/scan_in[3]        250.0  334.2  -84.2 (VIOLATED)
    u_header_buffer/_1355_/A2    320.0  377.7  -57.7 (VIOLATED)
    u_egress/_12834_/A2          320.0  343.8  -23.8 (VIOLATED)
    u_cluster2/scan_in[5]        250.0  256.7   -6.7 (VIOLATED)
    cluster pins over 187.5 ps: 5 of 1380

The worst is a scan input whose pin in the early view has 27.7 fF (a header
data pin has about 2.6 fF), driven by one BUFx24 about 100 um away. How much
the final view's scan inputs carry is still to be read. The dispatch bus
stayed under 200 ps at every cluster pin at this stage.

Cluster rebuild
---------------

The cluster's rebuild from the checkout at commit f5731d5 repeated the
second pass's build step for step: 2,667 hold buffers after the tree, 761
after global routing, no overflow (M2 41.55%, M3 42.36%), and detailed
routing's violations after each iteration 23,226, 5,012, 4,338 and 228, as
on the second pass. The early view above came from that build's placement.
Its scan_in port buffers sat at the chains' first flops, 82 to 157 um from
their pins, which is where the 27.7 fF comes from. The scan stitching now
puts those buffers beside their pins (commit 9a55182), so this build was
stopped in its fourth routing iteration, and the cluster was started again
from global placement at commit 088e3d2. The scan_in nets then ran 0.6 to
2.2 um from pin to buffer, and the placement check, which followed a chain
through one buffer only, first reported chains 1 and 2 as not reaching
their scan_out, since repair had buffered the long nets from their last
flops to the scan_out buffers. It now follows up to twelve. The tree step
then inserted 2,587 hold buffers and the repair after global routing 900,
with no overflow (M2 41.34%, M3 42.04%), and detailed routing had started
when the session ended.

CI on commit 088e3d2
--------------------

The pre-landing run of ``.ci/run`` on a clean clone passed its vectors and
coverage, and then stopped in the tile's global placement on the early views
of the restarted cluster::

    [INFO GPL-1012] Total routability artificial inflation: 2046.01 (+54.29%)
    [INFO GPL-1013] Total timing-driven delta area: 223.08 (+5.92%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Every run of this tile, in CI and in the trials, had ended its routability
rounds short of target, and every global route of the placed tile had no
overflow, so the tile now places without the routability rounds
(``GPL_ROUTABILITY_DRIVEN = 0``). Run again in the same clone, placement
converged in 3_3 with one GPL-0324 warning, and the floorplan check passed
(51.9% of the tile's own area, 31 chains). Whether global routing of the
tile still has no overflow without those rounds was not read this session.

Not run: the trials did not reach detailed routing, and no cluster views of
a routed layout were written, so neither the routed slews nor flat timing
were read.
