signoff_pass9
=============

Both levels rebuilt from the RTL of 25742db (the tile's port fixes; the
cluster's RTL is that of cf16c50) in a new build area, on 6 threads for the
flow and 14 for detailed routing. The steps of ``make signoff`` ran one by
one in one clone: the cluster to GDS, its audit and views at 6b21995 with the
routing ECO's edits of 32700a5, then, at f2f81e4, the cluster's sign-off with
``--record`` beside the tile's build. Two bench runs and two CI runs shared
the machine during the cluster's routing, which is why it took longer than
in signoff_pass8. The session ended at about 03:40 UTC with the cluster's
sign-off and the tile's synthesis and placement still running, so neither
reached a verdict. The cluster's layout is in signoff_pass9_cluster.png
(the flow's final picture, reduced).

Cluster
-------

Every stage up to detailed routing gave the figures of signoff_pass7 and
signoff_pass8, as the flow runs at a fixed thread count: 45,160 cells placed
at 54.1%, 988 hold buffers at global route, and router markers 24,669,
5,183, 4,489, 193, 4, 3, 3 and 0 (2 h 19 min, 22:13 to 00:32 UTC).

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

Sign-off of the cluster (``make cluster-signoff SIGNOFF_RECORD=--record``,
started 02:13 UTC) had, by 03:32 UTC, passed lock, placement, size,
structure, design, lvs, equiv, electrical, parasitics, slack (36 of 36
items), corners, crossings, grid, bench, coverage, macros, power,
exceptions, constrained, clocks, sdc and rtl, with antenna, frozen and
rebuilt not applicable. The remaining checks (among them mutants, gatesim,
drc and ir) had not reported when the session ended, so there is no verdict
and nothing was recorded in runs/signoff.csv; the slack figures were not
read. Our own checks of the final cluster (SLVT share, utilization,
scan shift, four-state reset) were not run.

Tile
----

``make tile-final`` started at 02:14 UTC on the cluster's final views and was
in placement when the session ended.
