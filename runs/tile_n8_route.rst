tile_n8_route
=============

The first pass of ``cgra_tile`` from placement to GDS on the routed cluster
of cluster_n8_route, with ``make tile-final`` on commit bbfdd32 and the
sign-off of its result. The flow threads were fixed at 6, with other runs
beside it.

Placement and clock tree
------------------------

The cluster's routed views (LEF, and Liberty written one corner a session)
replaced the early ones, and the tile ran again from synthesis. Placement
gave the same outline as tile_n8_place: die 346.19 x 263.79 um, 1.31 to 1,
51.6% of its own area. No chain now ends on the flops after a reset
synchronizer, which the scan shift check had found at the end of chain 5.

The four cluster clock pins form the macro tree, and the tree builder
balanced the register tree against the clusters' insertion delay with a
string of 16 BUFx12 delay buffers at its root (about 380 ps at SS). The tile's
registers then sit near 800 ps at SS, so the bound on the core reset path,
which counts from the ideal edge while the port's input delay counts from the
mean register arrival, missed by 213 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset_sync.stage2$_DFF_PN0_
                          588.0 1363.0 ^ input external delay
                          -213.4   slack (VIOLATED)

The bound is now two core periods, with the reason in the SDC. After the tree
the repair inserted 1,122 hold buffers and left +9.2 ps of setup and +1.7 ps
of hold on placement parasitics.

Routing
-------

Global routing had no overflow. Detailed routing took about an hour, with
14,453 violations after the first iteration, 1,496 after the second and one
left at the end::

    violation type: Metal Spacing
        srcs: inst:u_cluster2 net:u_egress/net8166
        bbox = (215.4470, 113.5080) - (215.4600, 113.5260) on Layer M2

The first GDS merge stopped on the cluster cell (``LEF Cell 'cgra_cluster'
has no matching GDS/OAS cell``). The tile's flow now takes the cluster's GDS
as ADDITIONAL_GDS, and the merge was run again on the same database.

Results
-------

==========================  ====================================
Figure                      Value
==========================  ====================================
Die                         346.19 x 263.79 um (91,323 um2)
Cells (final netlist)       33,245 leaf instances, 0 outside the approved list
Setup WNS at SS             -78 ps, 6 endpoints, scan_in to the clusters (sign-off, func)
Setup WNS, flow SDC         +40.9 ps (the flow's extraction)
Hold WNS at FF              -8.1 ps, 18 endpoints (func); -13.0 ps (shift)
Slew                        162 pins over 320 ps at SS, 4 at TT
Router markers              1 (M2 spacing at the u_cluster2 edge)
Power (workload)            each cluster with 19.56 mW of its own run
==========================  ====================================

Sign-off passed placement, size, structure, design, equivalence with
synthesis and with the RTL, crossings (with the entries that its first run
drafted), constraints, clocks, exceptions, SDC, parasitics, corners, grid,
LVS (traced), macros and power. The misses, each in signoff/pending:

* Setup in func mode from the ``scan_in`` ports to the clusters' ``scan_in``
  pins. Scan is held off in that mode, but the cluster's view keeps the arcs
  of its scan inputs, and the flow drops setup from the scan ports, so
  nothing repaired them.
* Hold at FF on 18 header-buffer SRAM inputs (as in the cluster, estimates
  before routing read better than extraction), and in shift mode from
  ``rst_n`` through the test-mode bypass to ``core_stage1_n``, which the flow
  never times because it holds ``test_mode`` at 0.
* Slew on the ``test_mode`` net (528 ps), which no step buffers because the
  flow's SDC holds it by case analysis, and on 150 pins of the dispatch bus
  to the clusters at up to 350 ps, where the repair after global routing had
  no slew margin.
* One router marker, and the budget run of the bench in bench, gatesim,
  coverage and mutants.
* The first IR run failed on feed points at y = 266 um, above the die of the
  eight-PE tile. With that row at two points a bump, the second whole run
  measured 1.27% on both rails at TT, with each cluster at 19.56 mW (the
  cluster's own grid dropped 0.12%).

Our own checks
--------------

``make own-checks`` on both routed databases: SLVT 0% in the cluster and
1.3% in the tile; utilization 57.9% and 55.0% after routing (53.9% and 51.6%
placed); clock-path slew at most 93.9 ps in the cluster and 176.5 ps in the
tile (at the cluster clock pins), with no limit in the SDC. The clock-tree
report shows the balance against the clusters overshooting: the tile's
registers sit at 710 to 768 ps at SS, while the clusters' registers see the
trunk (303 to 350 ps) plus their own 264 to 387 ps, so the tile is 71 to
118 ps late at SS and 32 to 65 ps late at FF. The tree builder balanced to the
insertion delay that the clusters' Liberty views state, which sits above the
mean register arrival inside the cluster.

Flat timing (both netlists, each copy's SPEF, 222,609 cells, every net
annotated) then finds what review finding R9 feared:

======  ======  =====  ========  =========  ====================================
Mode    Corner  Check  WNS (ps)  TNS (ps)   Across the cluster edges
======  ======  =====  ========  =========  ====================================
func    slow    setup  -66.2     -173.0     -66.2, into u_cluster1 and u_cluster3
func    fast    hold   -46.6     -6,328.1   -21.1, 194 endpoints out of u_cluster0, u_cluster3
shift   slow    setup  +965.4    0          +8,757.8
shift   fast    hold   -62.7     -6,390.8   -21.1
======  ======  =====  ========  =========  ====================================

The fix for the next pass is to balance the tile's registers to the mean
register arrival inside the cluster rather than to the views' insertion
figure.

``make sim-checks`` passed: the scan shift simulation through every chain of
both final netlists (6 chains in the cluster, 31 at the tile with the
clusters' 24 reached through its pins, at most 1,348 flops, no wrong bit),
and the four-state reset simulation in Icarus at both levels, on the
netlists and the RTL. Each check rejected its bad cases first.

Not run again on this database: the route with the margins that
cluster_n8_route added before routing. An accidental rerun of global routing
from the new margins replaced 5_1_grt.odb in the work area, and its detailed
routing was stopped, so that file no longer matches the routed database.

Two clean-clone CI runs after this pass (commits 7ac56ec and 1e0cbd4) failed
the floorplan check on one egress flop in the channel between two clusters
(``u_egress/data_pin[284]``, 0.54 um into it). The clone builds the tile on
early cluster views, so its placement differs from this run's. Clearing the
channels before legalization was not enough, because improve_placement
moved the flop back afterwards, so the clearing now also runs after it
(commit d631e1a). On the failing clone's database it moved the flop out and
legalized in one round.
