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

Cluster runs in the flow
------------------------

The step then ran three times in the cluster's own work area (``make
cluster-final``, 8 threads), each from the second pass's routed database.
Each stopped in the router's third iteration::

    [INFO DRT-0199]   Number of violations = 1740.
    [INFO DRT-0199]   Number of violations = 1387.
    [ERROR DRT-1231] Pin u_out_meta.q\[9\]$_SDFF_PN0_/SI does not have access point

======================================  ========  =================
Run                                     Nets      Markers after
                                        routed    iterations 0 and 1
                                        again
======================================  ========  =================
Touched nets only                       410       1,740, 1,387
Also the nets of every cell within      4,303     11,808, 2,063
1 um of a changed cell
New and resized cells padded a site     410       1,748, 1,397
on each side
======================================  ========  =================

The pin's net was not touched by the repair, and neither rerouting the
neighbours' nets nor keeping new cells off the old ones changed the outcome,
which points to how a session of its own computes that pin's access on the
routed block rather than to the edits. Until it is solved, the cluster's fill
step runs without the step (flow/cgra_cluster/config.mk) and the cluster
stays as on the second pass.

A fourth run, a trial in a scratch work area on the same database with the
same settings, added the net on that pin (u_seq/u_outbox/_0508_) to the nets
routed again. It passed the third iteration: 1,748, 1,397, 1,387, 29 and
then 2 markers, which stayed to the twelfth iteration. The two are on the
same four nets as the second pass's two M1 markers (g_cpe[3].u_pe/_0364_ and
_0434_, g_cpe[5].u_pe/_1659_ and _1751_), although the edit had given both
MAJIxp5 cells a site of padding, so the abutment alone may not be their
cause; whether the cells moved was not read. The step's fresh route of those
nets was still running when this record was written, and its outcome is not
known. Routing the net of a pin that stops the router again is the lead for
the cluster's next pass.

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

The tile's trial ran to the end (36 minutes for the whole step): the router
went from 2,550 markers to 430, 366, 12, 5 and 5, and to none by its 12th
iteration. Read afterwards on its extracted layout with the functional mode's
case analysis (SIGNOFF_MODE set, as sign-off reads the SDC; our own session,
not sign-off):

==============================  ===================  =========================
Figure                          Second pass          After the trial's step
                                (sign-off)           (own session)
==============================  ===================  =========================
Hold WNS, func                  -10.9 ps (FF)        -4.4 ps, an SRAM wd_in;
                                                     -1.9 ps at ingress pin_data
Slew over 320 ps                123 pins at SS       15 pins, worst 332.7 ps
Setup, scan_out[20]             -5.7 ps              -16.7 ps
Skid rows 0 and 1, bit 206      row 1 78 ps late     58.9 and 57.0 ps late
                                                     (mean 652.8 ps)
==============================  ===================  =========================

So the step as tried does not yet close the tile. Taking out three buffers
gained about 22 ps at SS where the chain's own figures promised about 75,
since the wire between the buffers that stay grows by what the removed ones
had bridged; and row 0, within the limit in sign-off, came out 58.9 ps late against
58.8. The
slew repair's 10% was not enough for the dispatch nets once they were routed
again, and the func-mode path to scan_out[20], which the flow's SDC with
scan_en free does not see as failing, got worse. Each needs its own change
before the tile's next pass: the chain trimmed one buffer at a time with the
arrival measured again, every gated row held to the same target, a larger
slew margin on the dispatch bus, and the scan_out path repaired in the mode
that fails it.

Port budgets read before the parasitics
---------------------------------------

The step above sourced the SDC before it read the extracted parasitics. The
SDC's port budgets count from the register nearest the mean clock arrival
(at_mean_arrival), which it picks when it is read, so the step picked it on
the parasitics that the fill step's session had loaded, not on the
extracted ones. Read again in sessions of our own on the tile trial's
databases, with the functional mode's case analysis:

==================================  ===============  ===============
Path, tile                          SDC read before  SDC read after
                                    the SPEF         the SPEF
==================================  ===============  ===============
scan_out[20] setup, before the      -17.81 ps        -5.54 ps
step (sign-off: -5.7)               (config_rst_n    (bank_wdata[53]
                                    as reference)    as reference)
scan_out[20] setup, after the step  -16.71 ps        -8.07 ps
u_ingress pin_data[181] hold,       -1.93 ps         +9.73 ps
after the step
==================================  ===============  ===============

With the SDC read after the SPEF, the reading before the step agrees with
sign-off's within 0.2 ps, so the step now reads the SDC after the extracted
parasitics and reads them once more after it. On the cluster the same order
turned the reading before the step from -9.91 ps of hold to -0.78 ps, with
three endpoints short. The figures for the tile trial in the table above
under "Tile edits and repair" were read the old way, except the hold at the
SRAM input.

The skid rows' figures in that table (58.9 and 57.0 ps) were the latest
arrival with the late derate. Sign-off's port skew and the mean both take
the midpoint of the early and late arrival. Measured that way, the latest
skid-row register of the trial lay 79.2 ps after the mean at SS before the
step and 15.5 ps after it (at FF 75.1 and 37.1 ps), so the three buffers
taken out gave what the chain's own figures promised, and the target of
15 ps was met.

The hold miss at the SRAM input after the step came from the repair
itself. Before it, u_header_buffer/place7760 drove 51.9 fF, and the wire to
g_bank[0].u_high wd_in[19] added 89 ps: +84.5 ps of hold. A hold buffer on
the same net's other load (g_bank[0].u_low wd_in[66]) split it, the router
laid the shorter net out again, and the input came to -4.4 ps with 2.3 ps of
wire. The repair cannot see that, since a net that it changes loses the
routed layout's parasitics. The step therefore extracts after each round and
runs another round while any setup, hold or slew violation stays (at most
ECO_ROUNDS, 2).

Router stops in the same session
--------------------------------

The second tile trial, on the same copy of the second pass's routed
database with the SDC read after the SPEF, repaired 3 setup, 160 slew and
180 hold endpoints (204 hold buffers, 15 slew buffers, 63 and 8 resizes).
The router went from 2,726 markers to 450 and then stopped::

    [ERROR DRT-1231] Pin u_dispatch/hdr_in_data\[200\]$_DFFE_PP_/SE does not have access point

The step then caught the error, removed the wire of that pin's net
(scan_en_tree_0_409_net, a leaf of the scan-enable tree) and called the
router again in the same session. It read 14,772 markers after the first
iteration, then 2,143, and stayed at 462 to 469 from the fourth iteration
on, with clock nets of the row clock gates among the nets that the markers
named; the trial was stopped there. So the step no longer calls the router
again after a stop: it lists the pin's net and fails, and
flow/common/finish.sh runs the fill step again, whose router then routes
that net again from the start in a fresh session (record signoff_pass3,
where the tile's build stopped once on the same net and passed the second
time). A second call of the router in one session after a call that ended
normally, as the second round of the step and the flow's own antenna repair
make, converged in the tile's build (452, 39, 15 and 0 markers).
