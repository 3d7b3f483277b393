signoff_pass3
=============

The third pass: the routing ECO (flow/common/route_eco.tcl) at both levels,
on the second pass's routed cluster and a tile rebuilt from synthesis on the
new cluster views, then ``signoff run`` whole at each level with
``--record``. The steps of ``make signoff`` ran one by one in the build area
of the second pass, not on a clean clone: ``make cluster-final
cluster-final-audit cluster-views`` at commit 077dc90, the cluster's
sign-off at 7dbb3e2, and ``make tile-final tile-final-audit`` started at
077dc90. Flow threads 6, detailed routing 8. Excerpts of the reports are in
signoff_pass3_reports.txt and the layouts in signoff_pass3_cluster.png and
signoff_pass3_tile.png.

Cluster
-------

The cluster's fill step read the second pass's routed database and ran the
ECO in one round (47 minutes, 21.2 GB). Read on the extracted layout with
the flow's SDC, which keeps 10 ps more hold at the SRAM clock pins than
sign-off::

    route_eco: before, on the extracted routed layout
    worst slack max 20.10
    worst slack min -0.78
    route_eco: setup violations 0, hold violations 3, slew violations 0
    eco_edits: g_cpe\[3\].u_pe/_2305_ abutted g_cpe\[3\].u_pe/_2375_ at 98.172 50.22 um; g_cpe\[3\].u_pe/_2375_ moved one site
    eco_edits: g_cpe\[5\].u_pe/_2129_ abutted g_cpe\[5\].u_pe/_2221_ at 58.86 41.04 um; g_cpe\[5\].u_pe/_2221_ moved one site
    eco_edits: net u_seq/u_outbox/_0508_ of u_out_meta.q[9] SI routed again
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 154 hold buffers.
    route_eco: round 1, 325 nets touched, 169 wires removed
    [INFO DRT-0199]   Number of violations = 1645.
    [INFO DRT-0199]   Number of violations = 1382.
    [INFO DRT-0199]   Number of violations = 1375.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    route_eco: after round 1, on the extracted routed layout
    worst slack max 20.02
    worst slack min 3.51
    route_eco: setup violations 0, hold violations 0, slew violations 0

The router passed the third iteration, where three earlier runs had stopped
on DRT-1231, since the net of that pin was routed again from the start, and
parting the two MAJIxp5/NAND5xp2 pairs by a site removed the two M1 markers
that 64 iterations had left on the second pass.

The first sign-off run on this database failed LVS (``106040 cells differ
between the GDS and the database``) and 25 DRC rules in the device layers.
The merge log showed why::

    Warning: Macro not found in LEF file: INVx1_ASAP7_75t_R - creating dummy macro

The flow's KLayout technology file gives each LEF's path relative to the
results folder, written when build/ pointed at a folder of another depth;
the merge resolved them from the folder's real path and found no standard
cell. The file is now written against the real path before each merge
(flow/cluster.mk, flow/tile.mk). The GDS was merged again from the same
database, and the second run gave::

    SIGNOFF PASS cgra_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==============================  ==============================
Figure                      Third pass                      Second pass
==========================  ==============================  ==============================
Setup WNS at SS             +36.7 ps                        +37.1 ps
Hold WNS                    +3.5 ps                         -1.8 ps (TT), 2 endpoints
Router markers              0                               2 (M1, MAJIxp5/NAND5xp2)
Cell area                   6,466.5 um2                     6,450.5 um2
IR drop                     0.127% (VDD)                    0.13%
Port skew at SS             24.5 ps (limit 58.8)            within the limit
Clock-pin slew at TT        51.0 ps (limit 60)              within the limit
Mutants                     27 of 30, control 16 of 20      bars met
==========================  ==============================  ==============================

The DRC deck ran on 37 of the die's 182 windows, as sign-off draws them.
The mutants check passed its bars with seven survivors, each of which still
needs a better test and has none yet:

* rtl/cluster_cfg.sv:174, ``word[1:0] == 2'(mpe)`` stuck at 1 (u_cfg.mpe_read_select)
* rtl/compute_pe_alu.sv:26, bit 2 of ``operand_a + operand_b`` inverted in the sum plus one
* rtl/memory_pe.sv:218, ``next_in_slot`` stuck at 1 in ``suppress_next``
* rtl/compute_pe_alu.sv:45, the ``OP_SWAP`` arm never taken
* rtl/compute_pe.sv:132, ``u_alu.select_a`` stuck at 0
* rtl/compute_pe.sv:152, ``u_current.q[24]`` stuck at 0 in ``!destination`` (write_register0)
* rtl/cluster_outbox.sv:196, ``reset || accept`` stuck at 0 (slice_valid)

Tile
----

The tile was rebuilt from synthesis, since the cluster's views changed.
After the tree the balance added 10 buffers ahead of the cluster clock pins,
from gaps of 26.7 to 67.0 ps at SS to within 1.6 ps on the placement
estimates::

    cts_balance: round 0 u_cluster2 pin 266.2 ps, boundary 582.6 ps, tile 649.6 ps, gap 67.0 ps at SS and 43.6 ps at FF
    cts_balance: round 3 u_cluster2 pin 331.3 ps, boundary 647.7 ps, tile 649.3 ps, gap 1.6 ps at SS and 8.1 ps at FF
    cts_balance: 10 clock buffers ahead of the cluster clock pins

The repair after the tree inserted 5,074 hold buffers (6,157 on the second
pass), and the repair after global routing resized 183 cells, added 28
buffers for slew and 964 hold buffers, and left the scan_in paths, which
the flow times 50 ps tighter than sign-off, at -2.0 ps. Global routing had
no overflow (M3 38.7%, M5 36.3%). Detailed routing took 33 minutes on 8
threads (17.7 GB), from 13,785 violations to none.

The fill step's first run stopped in the router's third iteration::

    [ERROR DRT-1231] Pin u_dispatch/queue_count\[3\]$_SDFF_PN0_/SE does not have access point
    Error: fillcell.tcl, 16 route_eco: DRT-1231 at u_dispatch/queue_count\[3\]$_SDFF_PN0_/SE; its net scan_en_tree_0_409_net is now in .../5_3_eco_access_nets.txt, and the step must run again

The same scan-enable leaf net had stopped the second tile trial
(route_eco_trials). The second run routed that net again from the start and
took 52 minutes (19.7 GB), in two rounds::

    route_eco: before, on the extracted routed layout
    worst slack max 5.20
    worst slack min -9.07
    route_eco: setup violations 0, hold violations 11, slew violations 79
    eco_edits: mean register arrival on clk 633.9 ps at the slow corner
    eco_edits: 0 clock chain buffers taken out
    [INFO RSZ-0039] Resized 66 instances.
    [INFO RSZ-0038] Inserted 8 buffers in 97 nets.
    [INFO RSZ-0032] Inserted 209 hold buffers.
    [INFO DRT-0199]   Number of violations = 3326.  (then 462, 371, 26, 2, 2, 0)
    route_eco: after round 1, on the extracted routed layout
    worst slack max 4.22
    worst slack min 2.81
    route_eco: setup violations 0, hold violations 0, slew violations 14
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO DRT-0199]   Number of violations = 452.  (then 39, 15, 0)
    route_eco: after round 2, on the extracted routed layout
    worst slack max 4.10
    worst slack min 3.87
    route_eco: setup violations 0, hold violations 0, slew violations 9

These readings use the flow's SDC, which keeps 10 ps more hold at the SRAM
clock pins and 20 ps more at the tile registers that take a cluster output.
The nine slews left are on the dispatch bus: each is an INVx4 in u_dispatch
that drives one header bit to the pins of all four clusters
(``hdr_in_data[199]`` for the worst, 331.5 ps at SS). Both rounds resized
such drivers and inserted no buffer on these nets.

No clock gate's latest register lay more than 40 ps after the mean at SS,
so the tile's edit took no buffer out; sign-off's port skew passed at every
corner.

Sign-off of the tile, with ``--record``::

    SIGNOFF OPEN cgra_tile (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, electrical; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==================================  ===============================
Figure                      Third pass                          Second pass
==========================  ==================================  ===============================
Setup WNS at SS             +24.4 ps, m_axis_tready to          -5.7 ps, u_cluster2/scan_out[1]
                            u_egress m_axis_tdata[176]          to scan_out[20]
Hold WNS at FF              +2.4 ps, s_axis_tdata[204] to       -10.9 ps, 32 endpoints
                            u_ingress pin_data[204]
Slew over 320 ps            9 pins at SS (331.5 ps), none at    123 at SS (412 ps), 43 at TT,
                            TT or FF                            48 at FF
Port skew, clk              32.3 ps at SS (limit 58.8)          77.8 ps at SS
Router markers              0; sign-off's routing check and     0; 1 M3 corner spacing in
                            deck none                           sign-off's check and deck
IR drop                     1.65% (VDD), 1.37% (VSS)            1.65%
Cells (final netlist)       33,582                              35,191
==========================  ==================================  ===============================

The deck ran on 189 of the die's 945 windows. The bench, coverage, mutants
and gate-level checks stay open on the budget run alone, as on the second
pass. A quick run of the timing, routing, clocks and levels checks on the
same database (``--only``, its own output folder) had shown which pending
rows no longer failed, and those rows were removed before the recorded run:
the tile's hold, output setup, port skew, routing and DRC markers and the
levels row.

Own checks
----------

``make own-checks-test own-checks`` and ``make sim-checks`` ran on the final
layouts. Each bad case was rejected. Approved list: 0 instances outside it in
either final netlist (47,990 and 33,582 leaf instances). SLVT share 0% in the
cluster and 1.4% at the tile. Utilization 53.9% placed and 58.3% routed in
the cluster, 51.6% and 55.2% at the tile. The clusters' registers sit 9.1 ps
before to 8.1 ps after the tile's mean at SS. Scan shift passed through every
chain (6 in the cluster, 31 at the tile, at most 1,348 flops), after the
check's Verilator folder, left by a checkout at another path, had first
stopped its build (scripts/scan_shift.py now verilates afresh). The
four-state reset simulation passed at both levels, netlist and RTL.

Flat timing failed. Its first run counted the tile's port budgets from the
register nearest the mean of every register of the flat netlist, which was
a register inside u_cluster1, about 50 ps before the tile's own mean at FF,
and read hold on the stream inputs 17.9 ps short and setup on scan_in[20]
11.2 ps short. Sign-off counts them from the tile's own registers, and so
does the check now (scripts/flat_timing.tcl). Run again::

    FAIL  cgra_tile flat func slow setup: WNS -59.8 ps, TNS -191.6 ps, across the cluster edges 70.3 ps; setup WNS -59.8 ps
    FAIL  cgra_tile flat func fast hold: WNS -3.6 ps, TNS -55.0 ps, across the cluster edges -3.6 ps; hold WNS -3.6 ps
    PASS  cgra_tile flat shift slow setup: WNS 959.3 ps, TNS 0.0 ps, across the cluster edges 8894.3 ps
    FAIL  cgra_tile flat shift fast hold: WNS -3.6 ps, TNS -55.0 ps, across the cluster edges -3.6 ps; hold WNS -3.6 ps

The setup miss runs from scan_in[20] through the tile's wire, which reaches
u_cluster2's pin at 253 ps of slew, into the HB4xp67 hold buffer that the
cluster's ECO put behind that pin; at that slew it takes 267 ps. The
cluster's view was written with an ideal driver, so the tile's sign-off does
not see it. The hold misses are 33 paths from u_cluster1's u_out_data
registers to u_egress data_pin (worst -3.6 ps) and one out of u_cluster2
(-0.2 ps), beyond the 20 ps that the flow keeps at those tile registers.

What is left, for the next pass:

* The nine slews on the dispatch bus: a buffer per cluster pair on each
  header bit, inserted by the tile's edits, since the repair does not buffer
  these nets.
* Flat setup into the clusters' scan inputs: the cluster's views written
  with the input transition that the tile's wires give, or the tile's wires
  to the cluster pins held to a lower slew.
* Flat hold out of the clusters: more hold at the tile's port registers, or
  views that carry the difference.
* The seven surviving mutants of the cluster, each with a better test.
