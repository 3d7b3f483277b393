Design review
=============

The plan was worked through case by case against the requirements: area and
pin counts against the floorplan, timing budgets across the boundary and the
corners, clock and power plans, and the design's own hazards. Each fault below
has a failing case, and each fix is in the specification and the plan. The
last column names the test or run that shows it, and its state.

Test names are testbench runs (``+test=NAME``) unless marked as a flow run or
a script. States: *open* means the test or run exists but does not pass yet,
*planned* means it is not built yet.

Plan findings
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Egress beats A0 to A3 with TREADY high, high, low, high. With TREADY
       registered, the pin stage loads A3 on the edge that refused A2, so A2 is
       lost or leaves after A3.
     - high
     - The egress pin registers load when ``m_axis_tready`` is high or
       ``m_axis_tvalid`` is low, with TREADY from the pin.
     - ``stalls``: TREADY low one cycle at each beat position, at random and
       held long, stability assertions, order against the model. STA of the
       ``m_axis_tready`` path at SS (flow run).
   * - R2
     - With boundary flops on ``scan_en``, the cluster's scan enable and clock
       gate test enable follow the shifted pattern, so every chain is corrupt.
     - high
     - ``clk``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` cross
       the boundary without registers.
     - Scan shift simulation of the tile netlist through every chain, flush and
       random patterns (script, planned with scan stitching).
   * - R3
     - At L = 16 with 8 program accesses, 4 inbox writes and 4 outbox reads,
       every port cycle is booked. A flow-state read never gets the port and
       the next header slips to 17 cycles a packet.
     - high
     - At most L - 9 program accesses per slot, step 0 kept for configuration,
       the inbox credit returned once its rows are in SRAM.
     - ``budget``: line rate with the full budget early and late, APB access to
       flow-state rows in every cluster within the stated bound,
       ``budget_cycles_per_header`` at 4.0.
   * - R4
     - A TTL decrement changes byte 22, whose 64-bit row holds seven other
       bytes. Without a write mask and with one access kind per context the
       rewrite has no source for them.
     - high
     - Read and rewrite mode, merging new halfwords into the word buffer.
     - ``workload``: TTL decrement with incremental checksum and a per-flow
       counter at line rate, counters read back over APB.
   * - R5
     - The IPv4 header spans several memory PEs, and a PE with one switch input
       cannot add halfwords from two SRAMs.
     - high
     - Operand B can take the ring neighbour's result register.
     - ``workload``: checksum update after an ECN mark at line rate, which adds
       halfwords from two memory PEs through the ring.
   * - R6
     - An accumulation into r0 ends with whatever r0 held after the previous
       slot.
     - high
     - r0 and r1 are cleared when a context loads.
     - ``regs``: the same program on packets n and n + 4 of one cluster after a
       slot that leaves r0 non-zero.
   * - R7
     - An APB reset during a forwarded cluster read. The first access after
       release raises a new request and the old response completes it with
       stale data.
     - medium
     - ``cfg_bus`` stays busy until every forwarded access has returned, drops
       a withdrawn request's data, and only then takes a new request.
     - ``apb_reset``: reset at each cycle of a pending read and write, then an
       access in the first cycle after release.
   * - R8
     - A lookup in step 15 of a 16-step slot reads in step 0 of the next slot
       and lands in the next context.
     - medium
     - Program activity is confined to steps 1 to L - 4. The cluster suppresses
       the rest and sets a sticky error bit.
     - ``budget``: a context with lookups in its last four steps beside a
       correct one; correct packets match the model and the error bit sets.
   * - R9
     - Boundary flop-to-flop paths are one clock-to-output long, which leaves
       5 to 23 ps at FF for skew between separately built trees.
     - medium
     - The cluster SDC gives every port a minimum delay that keeps 25 ps of
       hold margin on each side, and the cluster run pads its side once.
     - Flat timing at FF across both levels with each copy's parasitics
       (scripts/flat_timing.py). On the first routed pass the paths out of
       u_cluster0 and u_cluster3 miss hold by up to 21 ps (194 endpoints),
       because the tile's tree clocks its registers 30 to 65 ps after the
       clusters' at FF (F12). With the balance of F12 the test run
       tile_n8_balance still missed by up to 13.5 ps on 123 paths out of the
       clusters, which the flow SDC now covers with 20 ps more hold at the
       tile's port registers. On the second full pass (signoff_pass2) two
       paths out of u_cluster0 miss by up to 2.9 ps, and on the third
       (signoff_pass3) 33 paths out of u_cluster1 by up to 3.6 ps and one
       out of u_cluster2 by 0.2 ps. The third pass's views still carried the
       SDC's driving cell on the clock port, which ``set_drive 0`` had not
       taken away, in every arc; the views are now written without it
       (tile_views_trials). The sixth pass's tile, the first built on such
       views (tile_route_pass6), read flat hold +3.1 ps and setup +2.8 ps.
       Closed by run on the layouts of the RTL before cf16c50; the check
       runs again on every rebuild.
   * - R10
     - Stacking the flow table (166.6 um) and a header SRAM (84 um) needs
       250.6 um in a 242 um die.
     - medium
     - Two macro columns in the spine, pin edges facing a logic channel.
     - CI floorplan check and tile global routing with the spine's overflow
       read (flow run).

Further findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Dispatch starts once the lookup is done, and the hash needs only beats 0
       and 1. If the parser pauses for 20 cycles after beat 1, rows 2 and 3 of
       the bank still hold an older packet's beats when dispatch reads them,
       and a missing ``tlast`` is known only at beat 3.
     - high
     - Dispatch also waits until beat 3, received or padded, is written and the
       framing result is in the descriptor.
     - ``stalls``: 20 idle cycles after beats 0 and 1; ``malformed``.
   * - F2
     - If the merge stalls on a registered copy of TREADY, and the action
       engine waits for TVALID before raising TREADY, nothing ever moves after
       reset.
     - high
     - The merge is held only by the room in the egress buffer, never by
       TREADY alone.
     - ``stalls``: a sink that waits for TVALID.
   * - F3
     - A program reads a flow-state row in step 1 and rewrites it in step 9. A
       configuration write to the same row served in step 4 is overwritten.
     - high
     - Configuration reaches flow-state rows only in step 0 or while no slot
       runs. A row write is staged, so it takes one SRAM cycle.
     - ``budget``: APB writes of flow-state rows during traffic; ``regs``.
   * - F4
     - The tile's IR-drop run sees only the cluster's abstract, which carries
       no power, so most of the load (the clusters' logic and 16 SRAMs) is
       missing from the tile grid.
     - high
     - The tile's IR analysis loads each cluster instance with the total power
       of the cluster's own analysis, drawn at its M6 supply pins.
     - Tile IR-drop run. Sign-off loads each cluster instance with its own
       run's power (19.56 mW on the workload). On the first routed pass the
       tile's grid dropped 1.27% and the cluster's 0.12%, within 2.2% and
       0.8%.
   * - F5
     - The reset synchronizer output falls at any time relative to
       ``apb_clk``. If it feeds synchronous resets directly, the address flops
       can reset while the request flop loads, and a request with address and
       data of zero reaches the core.
     - high
     - Each domain passes the synchronizer output through two ordinary flops
       before any logic uses it. The minimum reset lengths include them.
     - ``apb_reset``, ``core_reset`` and ``both_reset`` at minimum length;
       crossing check (sign-off).
   * - F6
     - ``hdr_out_valid`` and ``hdr_out_ready`` pass a flop on each side of the
       boundary. With a plain valid and ready rule two beats are in flight when
       ready falls, and the two sides disagree on whether they were sent.
       With credits to several clusters at once, a later cluster can also
       answer before an earlier one and break the packet order.
     - high
     - ``hdr_out_valid`` says that a whole header waits, and ``hdr_out_ready``
       is a one-cycle pull. The four beats follow at a fixed latency, and the
       merge pulls only after reserving four beats of room, in rotation.
     - ``workload`` and ``stalls`` (order and data against the model).
   * - F7
     - Four scan chains of at most 1,600 flops hold 6,400 flops, and the
       cluster has about 7,200 (inbox and outbox alone hold 2,048). With the
       two-header outbox of F11 it has 9,211 at synthesis.
     - medium
     - Six chains in the cluster.
     - CI floorplan and scan check (chain count and length).
   * - F8
     - If the cluster kept its PE registers running while it waits for a
       header, the state at step 0 would depend on the wait, so the egress
       would depend on timing.
     - medium
     - Waiting holds every PE register. Program activity ends by step L - 4, so
       no access is in flight at a slot boundary.
     - ``stalls`` (egress against the timing-free model under ingress gaps and
       egress stalls).
   * - F9
     - The flow-table SRAM holds random data after power-up, so a lookup can
       hit a random valid entry.
     - medium
     - The table is swept invalid after every core reset, 2048 cycles, with
       ingress held.
     - ``core_reset``, ``both_reset``: a case run after each reset.
   * - F10
     - At line rate each header-buffer bank is free only while the other is
       written, so dispatch must start packet n in the cycle after its beat 3
       is written. With a one-header inbox, a context that places its seven
       accesses late in the slot delays the inbox writes, the credit misses
       the window, and the tile fell to 7.32 cycles per header.
     - high
     - The inbox holds two headers and the tile starts with two credits per
       cluster, which gives the credit a whole slot of slack.
     - ``budget``: early and late budget alternating on every cluster at line
       rate (record bench_budget_one_header_inbox).
   * - F11
     - A context that holds the SRAM ports in steps 1 to 7 alternating on one
       cluster with one that holds them in steps 6 to 12 blocks 12 of the 16
       phases of a slot. The outbox's reads and the inbox's writes then miss
       their windows, and the tile runs at 7.19 cycles per header.
     - high
     - In this mix ingress, egress, the header buffer and the SRAM ports are
       all full at line rate, so no stage can make up a lost cycle, and the
       figure holds only if every packet takes the same time from ingress to
       egress. The one-header outbox tied the reads to the pull, and the slot
       start and the offer followed the arrival and the reads, whose cycles
       depend on the steps that the programs hold. The outbox now holds two
       headers, a slot starts no earlier than 27 cycles after its header's
       beat 0 at the pins (the header is then whole in the inbox before the
       slot ahead of it), and a finished packet is offered no earlier than
       23 cycles after its step L-1 (after the latest read that the next
       slot's free cycles allow, and early enough that the entry is free two
       slots later). Two-header outboxes without the fixed times reached 6.12
       and 5.89.
     - ``budget``: 4.00 cycles per header, every other run unchanged (record
       bench_budget_fixed_latency, which also gives the range of both times
       over which the run passes).
   * - F12
     - The tile's tree builder balances its registers to each cluster clock
       pin plus the view's ``max_clock_tree_path``, the latest register inside
       the cluster. The cluster's port registers sit 72 ps (SS) and 36 ps (FF)
       earlier on average, so every path out of a cluster loses that much
       hold and every path into one that much setup.
     - high
     - The cluster's view run writes the mean clock latency of its boundary
       registers at each corner; after the tree the tile's flow delays each
       cluster clock pin with buffers until that mean meets the tile's mean
       register latency at the worse corner (flow/cgra_tile/cts_balance.tcl).
     - Clock-tree report and flat timing (scripts/clock_tree_report.py,
       scripts/flat_timing.py): on tile_n8_balance the clusters sat within
       -8.8 to +9.1 ps of the tile at SS (71 to 118 late before), and flat
       setup went from -66.2 to +35.5 ps. On signoff_pass2 the routed wires
       to two cluster pins came out slower than the estimate, for -18.2 to
       +52.7 ps at SS; on signoff_pass3, with the tile rebuilt, they sat
       within -9.1 to +8.1 ps at SS and -12.6 to +12.6 ps at FF.
   * - F13
     - Over the tile's header SRAMs, which block M1 to M4, M6 is the only
       horizontal layer, and the east column's pins and the clock tree both
       cross the west column on it. Placed without routability rounds, the
       tile's global routing needed 22 rounds to clear its overflow there,
       and the clock nets that it rerouted took up to 133 ps of wire, so
       hold at the header SRAMs and u_egress read 174 ps short on early views.
     - high
     - The tile's global routing keeps 10% on M6 instead of the platform's
       25% (flow/cgra_tile/global_route_pre.tcl).
     - tile_grt_pass4_trials: overflow cleared in 9 rounds and hold met after
       the repair, on early views. Detailed routing at 10% stopped in its
       third iteration (1,186 violations after two). tile_route_pass4: on the
       final views the tile's detailed routing came clean in eight iterations
       (15,441 violations to none), and sign-off's hold and routing checks
       pass.
   * - F14
     - The cluster's scan pins sit 18 um above its south edge, on the side
       that faces the spine, and the tile's scan ports on the north edge, so
       the wires to the two south clusters run about 245 um down the spine
       over the header SRAMs and the flow table. Placement buffers them near
       the gap between the cluster rows, but the tree step's setup repair
       took three of those buffers out on each south cluster, and at global
       route u_cluster2/scan_in[5] read 433 ps of slew, against 250 ps in the
       cluster's views and 320 ps in the specification.
     - high
     - The tile's detail-placement hook sizes the buffer that drives each
       of these pins from the gap or south of it to BUFx12f and marks it
       dont-touch, and adds one in the gap where the driver lies beyond it
       (flow/cgra_tile/detail_place_pre.tcl).
     - signoff_pass4: probe of the tile's global-route database, trial D
       with BUFx12f buffers added (70.7 ps at that pin, setup +32.7 ps), and
       the rebuild with the hook to global route (84.5 ps, but setup -11.2
       ps, since the kept BUFx5 could not be sized). tile_route_pass4: with
       the kept buffers sized, 75.1 ps at that pin and setup +35.2 ps in
       sign-off's terms at global route; on the routed layout sign-off's
       slack and slew checks pass and flat timing into the clusters' scan
       inputs passes. The sized buffers' supply pins were left on no net
       (sign-off's grid check), since global_connect leaves a dont-touch cell
       alone; the hook now ties them before the mark. tile_route_pass5,
       rebuilt with it: sign-off's grid and IR-drop checks pass, and setup
       into the scan inputs reads +133.9 ps at TT. Closed by run for the
       scan inputs; the scan outputs over the same spine are F17.
   * - F15
     - The tile's tree builder hung one register, u_dispatch/hdr_in_data[223]
       at y 140 um, on a leaf buffer at y 236 um beside the seven u_cfg_bus
       registers that it drives, so that its clock pin reads 123.66 ps of
       slew at TT against the specification's 60 ps.
     - medium
     - After the tree, each register more than 40 um from its leaf buffer
       moves to the nearest leaf net of the same tree
       (flow/common/cts_far_sinks.tcl, set for the tile only). On the fourth
       pass's placement that moves four registers, from 41.6 to 96.9 um out
       to 1.6 to 6.2 um from a leaf buffer.
     - tile_route_pass4: sign-off's clocks check, one of 6,916 clock pins;
       the register already stands on that leaf in the tree step's database
       and on the placed database it had not moved. The fix was run on the
       fourth pass's tree database (four registers moved) and then in the
       tile's rebuild from detailed placement. tile_route_pass5: the same
       four moved, sign-off's clocks check passes in both modes, and our
       own clock-tree report reads a worst clock slew of 94.5 ps at SS
       (172.3 ps on tile_route_pass4). Closed by run.
   * - F16
     - The flow repairs slew after global routing ahead of its hold repair,
       and the incremental routing after the 972 hold buffers took
       header-buffer write-data nets on detours down M2 and M3, where they
       read up to 691.6 ps of slew. The repair on the routed database is not
       expected to mend them, since it places a new buffer on the wire that
       it estimates from the pins (a reading of the tool, not tried here);
       on the third pass it only resized such drivers, and sign-off found 9
       pins up to 331.5 ps.
     - medium
     - The tile's global routing repairs slew once more on its final routes
       (flow/cgra_tile/global_route_post.tcl).
     - tile_route_pass4: one round, 19 buffers, no pin over its limit on the
       global routes; the extracted layout had no slew violation, and
       sign-off's slew check passes.
   * - F17
     - The scan outputs of the two south clusters reach the tile's scan_out
       ports on the north edge over the same 245 um of spine as F14's
       inputs. On the fifth pass the wire from u_cluster2's scan_out[1] to
       scan_out[20] took 238.4 ps through three buffers (two BUFx5 and a
       BUFx12f, 65.6 ps of wire and 200.9 ps of slew ahead of the last), and
       the port's output budget misses by 17.5 ps at SS in func mode.
     - medium
     - The tile's routing ECO times the clusters' scan outputs as sign-off
       does (flow/cgra_tile/eco_timing.tcl): with the clocks' setup
       uncertainty at its budget reference register (F18), against the
       register nearest the slow corner's mean, with 15 ps more than the
       budget for the difference that flat timing reads; and on each such
       output that misses, it puts a BUFx12f halfway along every wire of the
       buffer chain over 120 um, ahead of its repair. The ECO had read the
       path at +16.1 ps, since its reference register carried no setup
       uncertainty; the 39.2 ps later reference at global route was not read
       further. The scan-buffer hook of F14 for these outputs was not tried.
     - tile_route_pass6: one buffer on the 142.2 um wire from place10169 to
       wire4146, place10169 resized to BUFx12f by the ECO's second round;
       sign-off's output setup at SS +8.3 ps (-17.5 ps on
       tile_route_pass5), our own flat timing +2.8 ps on the same path
       (-23.2 ps). Closed by run.
   * - F18
     - The SDC's flow branch gives the SRAM clock pins (at both levels) and
       the clock pins of the tile's port registers named ``*_pin`` a hold
       uncertainty of their own. OpenSTA then takes neither uncertainty
       from the clock at such a pin, so the flow timed setup into those
       SRAMs and registers, and every port budget that counted from such a
       register, without the 35 ps of setup uncertainty that sign-off
       applies. In the tile's routing ECO of the fifth pass the budget
       reference was u_egress/data_pin[32], and the path to scan_out[20]
       read +16.1 ps there against -17.5 ps in sign-off.
     - medium
     - The sixth pass's routing ECO gave those pins the clocks' setup
       uncertainty at the tile. From commit cf16c50 the SDC's flow branch
       sets it beside the hold uncertainty at both levels, and the ECO no
       longer does. Sign-off reads no flow branch and is not affected.
     - Probes of tile_route_pass6 on the fifth pass's routed layout: a
       path into a header SRAM read 534.7 ps of slack without the
       uncertainty and 499.7 ps with it. The rebuild of both levels from
       cf16c50 runs with the SDC's setting; open until its sign-off.
