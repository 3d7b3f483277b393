cluster_n8_route
================

The first pass of ``cgra_cluster`` at N_CPE = 8 from placement to GDS, with
``make cluster-final`` on commit d7dcfdf and the sign-off of its result. The
flow threads were fixed at 6, with other runs beside it on the 15 cores.

Clock tree
----------

The SRAM clock pins come off the clock net before the tree is built and go
onto the leaf net of the nearest flop afterwards (``cts_pre.tcl``,
``cts_post.tcl``). The tree builder then made one register tree of BUFx12
with 3 to 4 levels. The flow's log::

    cts_pre: 4 SRAM clock pins taken off the tree
    cts_post: g_mpe\[1\].u_pe/u_sram/u_ram clk on clknet_leaf_96_clk_regs beside g_mpe\[1\].u_pe/read_half_now\[1\]$_SDFF_PP0_, 3.068 um

The first tree step ran the repair after the tree with a hold margin of
10 ps and inserted 5,771 hold buffers. Of the 5,180 that a query of the
database could place, 4,678 drove a scan flop's SI pin. A scan link between
flops on one leaf has about 2 ps of hold slack at FF (clock to QN 29 ps, SI
hold up to 10 ps, 8 ps of uncertainty and the OCV derate), so any margin
above that buys a buffer on nearly every link. With the margin at 2 ps:

==========================  ===========  ==========
Tree step                   Margin 10    Margin 2
==========================  ===========  ==========
Hold buffers                5,771        2,755
of them on SI pins          4,678        1,880
Cells after the step        50,165       47,149
Setup WNS (placement RC)    +10.1 ps     +10.2 ps
Hold WNS (placement RC)     +9.4 ps      +2.0 ps
==========================  ===========  ==========

Routing
-------

Global routing had no overflow (M2 41.5%, M3 42.1%, M4 29.8%, M5 15.0%,
M6 13.2%). The repair after it found 1,046 setup endpoints, almost all on
``scan_en`` into SE pins, which the flow SDC times at the functional period,
and ended at +19.2 ps with 184 more hold buffers.

Detailed routing took 1 h 48 min on 6 threads (17.6 GB). The violations by
iteration were 22,601, 5,140, 4,142, 159, 8 and then 1 until the 64th
iteration. The marker that stayed::

    violation type: Metal Spacing
        srcs: net:g_cpe\[7\].u_pe/_1731_ net:g_cpe\[7\].u_pe/_1737_
        bbox = (72.0190, 33.1460) - (72.0360, 33.1470) on Layer M1

Results
-------

==========================  ====================================
Figure                      Value
==========================  ====================================
Die                         130.194 x 125.280 um (16,311 um2)
Cells (final netlist)       47,342 leaf instances, 0 outside the approved list
Cell area                   6,405.5 um2 (sign-off)
Utilization                 58% (54% at placement)
Wire length                 295,160 um
Setup WNS at SS             +68.7 ps (sign-off)
Hold WNS at FF              -5.5 ps, 9 of 16,637 endpoints (sign-off)
Slew                        11 pins over 320 ps at SS, worst 332 ps
Router markers              1 (M1 spacing)
SLVT                        0%
==========================  ====================================

The sign-off run on this database (SIGNOFF FAIL) passed placement, size,
design, equivalence with synthesis and with the RTL, crossings, grid, LVS
(traced, since the kit has no deck), DRC (only the 15 rules that stock
blocks break), parasitics, corners and macros. It failed routing on the one
marker, slack on the nine hold endpoints (all within 6 ps, most on SRAM
address and data inputs), and electrical on the eleven slews. It could not
build the bench, because the cluster's configuration lacked the tile's SRAMs,
and it found ``test_mode`` unread, which is by design. Both are fixed in the
configuration.

Repair after routing
--------------------

A routing ECO on the routed database (``route_eco_stage.tcl``: extract, repair
slew and hold, route again the nets of 1,476 touched cells) inserted 230 hold
buffers, but its detailed routing in a fresh session reported 619,586
violations at 30% of its first pass and was stopped. The repair therefore
moves ahead of routing instead: the flow SDC gives the SRAM clock pins 10 ps
more hold uncertainty, and the repair after global routing keeps 4 ps of hold
and 10% of slew in hand, which covers what extraction added here.
