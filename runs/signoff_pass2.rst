signoff_pass2
=============

The second full pass: ``make signoff`` on a clean clone, from the checkout to
GDS at both levels, ``signoff run`` whole at each and our own checks of the
final layouts. The cluster was built at commit fd0e1aa with
``make cluster-final cluster-final-audit cluster-views`` (the first step of
``make signoff``), and ``make signoff``, started at commit 1c5b8a1, then
found it up to date (``Nothing to be done``) and built the tile; no cluster
input changed between the two commits. Three minutes in, the clone moved to
commit 7d3d40f, which changed only how sign-off records its figures and the
cluster's pending rows, so the tile's build read the same flow files as at
1c5b8a1, and the cluster's sign-off in that run still read the older pending
rows. Flow threads 6, detailed routing 8, with other runs
beside it. ``make signoff`` ended with exit status 2, since sign-off and flat
timing failed. Each level's sign-off then ran once more on the same database
with ``--record``, the tile's after its new misses were listed in
signoff/pending, and wrote runs/signoff.csv: SIGNOFF OPEN at both levels. A
first attempt of ``make signoff`` passed ``-j 2`` on to the flow's make, which
stopped at the tile's floorplan, so the parallel steps now run in the
background (commit 1c5b8a1). Excerpts of the reports are in
signoff_pass2_reports.txt and the layouts in signoff_pass2_cluster.png and
signoff_pass2_tile.png.

Against the first pass, the flow now keeps 10 ps more hold at every SRAM
clock pin and repairs after global routing with 4 ps of hold and 10% of slew
in hand (cluster_n8_route), balances the tile's registers to the clusters'
boundary registers (tile_n8_balance), times the tile's scan_in ports and
frees test_mode after the tree, and keeps 20 ps more hold at the tile's port
registers that take a cluster output.

Cluster
-------

The tree step inserted 2,667 hold buffers and the repair after global
routing 761 (184 in the first pass), with 2 slew repairs. Global routing had
no overflow (M2 41.6%, M3 42.4%). Detailed routing took 1 h 41 min on 8
threads (18.7 GB): 23,226 violations after the first iteration, then 5,012,
4,338, 228, 13 and 2, which stayed to the 64th::

    violation type: Metal Spacing
        srcs: net:g_cpe\[5\].u_pe/_1659_ net:g_cpe\[5\].u_pe/_1751_
        bbox = (58.8430, 41.1460) - (58.8600, 41.1680) on Layer M1
    violation type: Metal Spacing
        srcs: net:g_cpe\[3\].u_pe/_0364_ net:g_cpe\[3\].u_pe/_0434_
        bbox = (98.1550, 50.4260) - (98.1720, 50.4270) on Layer M1

Both lie on the abutment of a MAJIxp5_ASAP7_75t_R with a NAND5xp2 to its
right (``_2129_`` and ``_2221_`` at x = 58.86 um in g_cpe[5]; ``_2305_`` and
``_2375_`` at x = 98.172 um in g_cpe[3]). The fix for the next pass is
placement padding between that pair before detailed placement.

Sign-off of the cluster (SIGNOFF FAIL in ``make signoff`` on the record check
and the stale electrical row, SIGNOFF OPEN with 25 checks passed in the
recording run; every miss is in signoff/pending):

==========================  =======================================  ==================
Figure                      Second pass                              First pass
==========================  =======================================  ==================
Cells (placed)              47,830                                   47,342
Utilization                 58.2%                                    58%
Setup WNS at SS             +37.1 ps                                 +68.7 ps
Hold WNS                    -1.8 ps TT, -0.9 ps SS, -0.8 ps FF;      -5.5 ps FF,
                            1 or 2 of 16,637 endpoints (scan inputs) 9 endpoints (SRAMs)
Slew                        none over 320 ps                         11 pins, 332 ps
Router markers              2 (M1, the cell pair above)              1 (M1)
DRC (sign-off deck)         0                                        0
IR drop                     0.126%                                   0.12%
Power (workload, TT)        19.48 mW                                 19.56 mW
Clock latency, skew         305 ps, 72.8 ps                          not recorded
==========================  =======================================  ==================

The SRAM inputs no longer miss hold, and the slew misses are gone, so the
electrical row left signoff/pending. The hold misses that remain are a scan
input into a memory PE (``scan_in[0]`` to ``g_mpe[1].u_pe/u_word_buffer.q[3]``
SI, -1.8 ps at TT) and one scan link in the inbox at FF, each under 2 ps; a
hold ECO on the routed database is the next step.

The views run measured the boundary registers' latency at 315.9 ps (SS),
228.7 ps (TT) and 180.2 ps (FF), against a max_clock_tree_path of the same
views near 387 ps at SS.

Tile
----

After the tree, the balance added 12 buffers ahead of the cluster clock
pins, from gaps of 27.1 to 78.5 ps at SS to within 6.8 ps at SS and 9.9 ps
at FF on the placement estimates::

    cts_balance: round 0 u_cluster1 pin 278.5 ps, boundary 594.4 ps, tile 672.9 ps, gap 78.5 ps at SS and 32.2 ps at FF
    cts_balance: round 4 u_cluster1 pin 351.5 ps, boundary 667.4 ps, tile 671.4 ps, gap 4.0 ps at SS and 3.8 ps at FF
    cts_balance: 12 clock buffers ahead of the cluster clock pins

The repair after the tree inserted 6,157 hold buffers (2,864 on
tile_n8_balance, before the 20 ps at the port registers); its iteration log
names mostly the configuration bus's read-data port registers. It left setup
at -67.0 ps, with scan_in paths into the clusters among the worst (scan_in[20]
to u_cluster2 at -40.1 ps, on a wire at 660 ps of slew). The repair after
global routing, with the slew margin, resized 195 cells, added 55 buffers and
418 hold buffers, and ended at setup +19.8 ps and hold +4.0 ps. Global
routing had no overflow (M3 38.5%, M5 36.9%), and detailed routing took 39
minutes on 8 threads (17.5 GB), from 14,497 violations to none.

Sign-off of the tile (SIGNOFF FAIL in ``make signoff``, SIGNOFF OPEN with 19
checks passed in the recording run once the misses below were listed):

==========================  =================================================  ==========================
Figure                      Second pass                                        First pass
==========================  =================================================  ==========================
Cells (placed)              35,191                                             33,245
Setup WNS at SS             -5.7 ps, u_cluster2/scan_out[1] to scan_out[20]    -78 ps, 6 scan_in paths
Hold WNS at FF              -10.9 ps, 32 endpoints (ingress skid rows),         -8.1 ps func, -13.0 ps
                            func and shift                                     shift
Slew over 320 ps            123 pins at SS (412 ps), 43 at TT, 48 at FF        162 at SS (528 ps), 4 at TT
Port skew                   77.8 ps at SS (limit 58.8), one skid-row register  within the limit
Router markers              0; sign-off's routing check and deck: 1 M3         1 (M2)
                            corner spacing at 154.65 7.39 um
IR drop                     1.65%, each cluster at 19.48 mW                    1.27%
==========================  =================================================  ==========================

The scan_in setup misses and the shift-mode hold through the test-mode
bypass are gone, since the flow now times both. The test_mode net is no
longer among the slew misses, and with the balance buffers in front of the
pins the clock-path slew stayed at most 188.9 ps. What is new:

* Hold at FF from ``u_ingress/pin_data`` to the ingress skid rows (-10.9 ps,
  32 endpoints in both modes). The rows sit behind row clock gates; the
  repair after global routing left +4.0 ps there, and extraction read up to
  15 ps worse.
* Port skew of one skid-row register (``g_skid_row[1].row_data[206]``),
  78 ps after the mean register arrival, against a limit of 58.8 ps. The
  tree builder balances the gated rows coarsely.
* One M3 corner-spacing marker between ``net16205`` and a scan-enable tree
  net, which the router did not report and sign-off's routing check and
  deck did.
* Setup of 5.7 ps on the path from u_cluster2's scan_out[1] to the tile's
  scan_out[20], which the func mode times at the clk period and the flow
  leaves to the shift mode.
* Slew on the dispatch bus, now 123 pins at SS: the repair after global
  routing kept 10% in hand, and extraction read more.

Our own checks
--------------

``make own-checks`` and ``make sim-checks`` in ``make signoff``: the bad cases
were rejected first; SLVT 0% in the cluster and 1.3% in the tile;
utilization 53.9% placed and 58.2% routed in the cluster, 51.6% and 55.8% of
the tile's own area; no instance outside the approved list in either final
netlist; scan shift through every chain (6 in the cluster, 31 at the tile)
and the four-state reset simulation at both levels passed.

The clock-tree report put each cluster's mean register arrival -18.2, +5.5,
+52.7 and +28.1 ps from the tile's mean at SS (first pass: 71 to 118 ps
late), and -19.4 to +45.2 ps at FF. The routed wires from the tree to
u_cluster2 and u_cluster3 came out 30 to 50 ps slower than the placement
estimate that the balance used, so the next pass measures it again after
global routing.

Flat timing (both netlists, each copy's SPEF, 226,532 cells):

======  ======  =====  ==============  ==============  ===============================
Mode    Corner  Check  First pass      Second pass     Across the cluster edges
======  ======  =====  ==============  ==============  ===============================
func    slow    setup  -66.2           -35.7           +102.7 (was -66.2)
func    fast    hold   -46.6           -10.9           -2.9 on 2 paths (was -21.1 on 194)
shift   slow    setup  +965.4          +955.6          +8,926.7
shift   fast    hold   -62.7           -10.9           -2.9
======  ======  =====  ==============  ==============  ===============================

The worst setup is ``scan_in[8]`` into u_cluster0 at the clk period in func
mode (-35.7 ps), which the tile's sign-off on the views passes; the worst
hold is the ingress skid-row path that sign-off also finds. Across the edges
two paths out of u_cluster0 (``cfg_rdata[17]`` into the configuration bus)
miss hold by up to 2.9 ps.
