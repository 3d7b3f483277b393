Palatka-CGRA implementation plan
================================

The tile processes packet headers for the SmartNIC at 850 MHz on ASAP7 under
the yield-approved cell list. A header is four 256-bit beats. The tile hashes
the flow key, looks up the flow's context in a 2048x39 table, buffers the
header in two banks of SRAM, and hands each packet to one of four identical
clusters in strict rotation. A cluster runs the context's program on its
compute and memory PEs and returns the rewritten header with 32 bits of action
metadata. The egress merge takes the clusters in the same rotation, so packets
leave in arrival order. Ports, registers and the program model are specified in
the interface specification (Palatka-CGRA tile interface); this document covers
how the design meets its rate, its floorplan and clocking, and the sizes and
margins behind them.

Data path and rate
------------------

At one beat per cycle a header arrives every four cycles, which is 212.5 Mpps
at 850 MHz. Each cluster then gets one packet every 16 cycles, so a context
with L = 16 keeps up with line rate.

Header buffer. Each bank is two 256x128 SRAMs side by side, one beat per row,
and a single-ported bank is either written or read in a cycle. At line rate
the ingress writes every cycle, four cycles to one bank and then four to the
other, so each bank is free for exactly the four cycles in which the other one
is written. Dispatch must read packet n in those four cycles, which are the
cycles in which packet n + 1 is written. A dispatch that started one cycle
late would meet packet n + 2's writes in its last row and lose the whole
window. This is why the lookup has to be finished, and the dispatch decision
made, in the cycle in which beat 3 of packet n enters the bank's write
register.

The same alternation must hold when the buffer is full and the ingress only
refills it as dispatch empties it. Framing counts a header as waiting until
dispatch has read its beat 2, and starts a new header only while fewer than 16
wait. Dispatch reads packet n's beat 2 in cycle r, so framing starts packet
n + 16 in cycle r + 1 and writes it to bank n mod 2 in cycles r + 2 to r + 5,
just after packet n's last read, while dispatch reads packet n + 1 from the
other bank. A refused read moves the next release and with it the next
writes, so the two units fall back into step by themselves. A header counted
out at dispatch's start instead would put the refill's writes two cycles into
packet n's reads, over two cycles of each bank, and lock the two units at eight
cycles per header.

Timing at line rate, in cycles from beat 0 of packet n on the ``s_axis``
pins (cycle 0). An SRAM cycle is the cycle in which the macro's input
registers hold the access.

=======  =============  ======================================================
Cycle    Unit           Event
=======  =============  ======================================================
0 to 3   pins           Beats 0 to 3 on ``s_axis``
2        hash           Stage one folds byte 23 and bytes 26 to 31 of beat 0
3        hash           Stage two folds bytes 32 to 37 of beat 1, index and tag
                        load the table's address and tag registers
3 to 6   header buffer  Writes of beats 0 to 3 to bank n mod 2
4        flow table     Lookup read
5        flow table     Tag compare, descriptor pushed
6        dispatch       Start, in the SRAM cycle of the beat-3 write
7 to 10  header buffer  Reads of beats 0 to 3, while packet n + 1 writes the
                        other bank
11       header buffer  Packet n + 2 writes bank n mod 2
=======  =============  ======================================================

Dispatch to cluster. The dispatch bus is one registered 256-bit bus with a
32-bit descriptor and a valid per cluster. A header takes four bus cycles, and
the next header for the same cluster comes 16 cycles later. Of those 16, the
tile uses 7 (start to beat 0 on the cluster pins 3, beat 0 to beat 3 another 3,
and the registered credit 1), which leaves the cluster 9 cycles from beat 3 to
its credit. A one-header inbox cannot meet that when a program holds the SRAM
ports late in the slot (record bench_budget_one_header_inbox), so the inbox
holds two headers and each cluster starts with two credits. The second credit
gives the loop a whole slot of slack.

Egress. The merge pulls a whole header from cluster n mod 4 once it has
reserved four beats of room. The beats arrive at a fixed latency, so beats from
successive pulls never overlap and keep the rotation order whatever the
clusters' timing. The first beat of a pull reaches the tile's port registers
four cycles after the pull decision, so the egress buffer needs four rows for
the beats in flight and four for one header, eight in all, to pull every four
cycles. ``m_axis_tready`` arrives 530 ps into the cycle, so every register it
steers has both next values formed from flops and the pin drives only the final
select.

Cluster slot and SRAM port budget
---------------------------------

Every memory PE's SRAM port has L cycles per slot. The inbox writes one row
per beat (4) and the outbox reads one row per beat (4), and one cycle is kept
for configuration. That leaves L - 9 program accesses, 7 at L = 16.

Step 0 is the configuration cycle. A configuration access to a flow-state row
is served only in step 0 or while no slot runs, so it never falls between a
program's read of a row and its rewrite. It waits at most for the next step 0,
which is 63 cycles at L = 64, plus the pin registers and decode on both sides
of the boundary. The specification states 80 cycles. At 850 MHz that is under
10 APB cycles, and with the two synchronizers and the four-phase handshake a
core-side APB access completes within the stated 24 APB cycles.

Program activity ends by step L - 4. A lookup that issues in step L - 5 lands
in its requester's operand register in step L - 1 (four cycles of fixed
latency), so nothing is in flight when the next context loads, and the state a
slot starts in does not depend on how long the cluster waited for it.

At L = 16 with the full budget and a configuration access in step 0, all 16
port cycles of a memory PE are booked, and at line rate ingress, egress and
the header buffer are busy in every cycle too. No stage can make up a lost
cycle, so the egress stream has no gaps only if every packet takes the same
number of cycles from ingress to egress, whichever steps the programs hold.
The cluster gives it two earliest times (specification, Inbox and outbox). A
slot starts no earlier than 27 cycles after its header's beat 0 is at the
pins: a header arrives 16 cycles after the one ahead of it, so it is whole in
the inbox 4 cycles after its beat 0 and before the slot ahead of it starts
(27 - 16 = 11 cycles after its beat 0), and its four writes take the first
four of that slot's eight free port cycles. A finished packet is offered no
earlier than 23 cycles after its last step: the next slot's free cycles end
by its step 15, whose read is offered at the pins 20 cycles after the last
step, and the outbox, which holds two headers, must have the entry free again
when the packet after next finishes, 32 cycles later. The budget run holds
four cycles per header for slot starts from 21 to 31 cycles after beat 0 and
offers from 17 to 25 cycles after the last step (run
bench_budget_fixed_latency); the design takes 27 and 23. The first header of
an idle cluster waits as long as later ones, so its latency from ingress to
egress is the line-rate one.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``apb_clk`` (100 MHz) are asynchronous. They meet only
in the APB request and acknowledge handshake, each direction through a
two-flop synchronizer, with address and data held stable while the request is
high, and in the core-reset indication to the APB domain.

Each reset asserts asynchronously into a two-flop reset synchronizer, the only
flops with an asynchronous reset (DFFASRHQNx1). The synchronizer output can
fall at any point of the clock cycle, so it passes two ordinary flops before
any logic uses it. In the core domain two more stages carry the reset to the
tile logic, and the cluster ``rst_n`` pins are driven one stage earlier so the
cluster's own pin flop brings all five units out of reset on the same edge.

Minimum reset lengths. The core reset must reach the APB domain, which samples
it through a two-flop synchronizer at 10 ns. A pulse held for three APB periods
(30 ns) is caught for certain, and it is 25 core cycles, far more than the
six-stage core reset pipeline needs. The APB reset needs only its own
pipeline, and two APB periods (20 ns) hold it for certain.

Clock trees. Both levels build their trees from BUFx12 LVT buffers, routed on
M5 and above. The SRAM clock pins are taken off the clock net before the tree
is built and joined to the leaf net of the nearest flop afterwards. Left on
the net, they would get a macro tree of their own and be clocked well ahead of
the flops that feed them, which costs hold buffers on every SRAM input. In the
tile the four cluster clock pins and the tile's clock gates form the macro
tree, and the tree builder balances the tile's register tree against the
``max_clock_tree_path`` of the clusters' timing views with strings of delay
buffers. That figure is the latest register inside a cluster, while the
registers at the cluster's ports sit earlier: at SS their mean latency is
315.8 ps against 387 ps (views of cluster_n8_route). Balanced to the view,
the tile's registers were 71 to 118 ps late against the clusters' at SS, and
flat timing found hold misses on paths out of the clusters (tile_n8_route).
The cluster's view run therefore also writes the mean clock latency of its
boundary registers at each corner, and after the tree the tile's flow delays
each cluster clock pin with BUFx12 buffers at its driver until that mean,
added to the pin's arrival, comes within half a buffer of the mean latency of
the tile's registers at SS (flow/cgra_tile/cts_balance.tcl). Port budgets at
both levels count from the mean register arrival, which the SDC reads again
once the tree is built, so the insertion delay of either level does not eat
into the budget across the boundary.

Timing views. The cluster's Liberty view is written from the extracted layout
in one session per corner, since with several corners loaded the fast view
gets the slow clock to output. The block's SDC puts a driving cell
(BUFx2) on every input, and on the clock port that cell's delay goes into
every arc of the view, while at the tile the tile's own buffer drives that
pin. ``set_drive 0`` does not take a driving cell away, so the view is
written from a copy of the SDC without the ``set_driving_cell`` lines. The
setup and hold arcs of a view are single values, found at one input slew.
Setup is found at 250 ps on every data input and hold at an ideal edge, the
worst case of each, and the view gives each data input a ``max_transition``
of 250 ps, so that the tile's repair and sign-off hold the wires into the
cluster to the slew the view was found at. The third pass's view was found
at the driving cell's edge of about 11 ps and set no such limit, and it read
a scan path 59.8 ps better than flat timing, where the tile's wire reached
the cluster's pin at 253 ps (record signoff_pass3). On the cluster's tree
database of the fourth pass the view's clock path at SS fell from 362.9 to
309.6 ps once the driving cell was left out (record tile_views_trials).
The views of the fourth pass's routed cluster (record signoff_pass4) give
``hdr_out_valid`` a clock-to-output of 444.3 ps at slow, 319.9 ps at typ and
249.7 ps at fast at the first point of their tables, so the fast view
carries the fast corner's delays.

Repair after routing. The flow's last repair runs after global routing, on
estimated parasitics, and keeps 4 ps of hold and 10% of slew in hand. On the
second pass the extracted layouts still read hold up to 10.9 ps short at the
tile and 1.8 ps in the cluster, slews up to 412 ps at the tile against 320,
and one ingress skid row 78 ps late against the port-register limit of
58.8 ps (record signoff_pass2). A repair on the routed database, ahead of fill
(flow/common/route_eco.tcl), runs at both levels: the routed layout is
extracted in a session of its own, the SDC is read once the extracted
parasitics are in (its port budgets count from the register nearest the mean
clock arrival, which it picks when it is read), each level applies its own
edits, slew, setup and hold are repaired on the extracted parasitics (4 ps of
hold, 10% of slew), only new, resized and edited cells move, and the detailed
router routes again the nets whose pins changed. A round that leaves a
violation on the extracted layout is followed by one more, since a net that
the repair splits loses its parasitics. Where the router stops on a pin
without an access point (DRT-1231), the step lists the pin's net and fails,
and flow/common/finish.sh runs it again with that net routed again from the
start. The cluster's edit moves one cell of each MAJIxp5 and NAND5xp2 pair
that abut a site apart, since that pair left M1 markers that no routing
iteration cleared. The tile's edit takes delay buffers out of the chain
ahead of any clock gate whose latest register lies more than 40 ps after the
mean register arrival at SS, until it lies 15 ps after (records
route_eco_trials and signoff_pass3).

The tile's repair after global routing keeps 25% of slew in hand, not 10%.
On the third pass it had held the dispatch bus to 288 ps, and the extracted
layout read up to 331.5 ps on those nets, each of which runs from one driver
in the spine to the pins of all four clusters. The repair on the routed
database resized those drivers but inserted no buffer.

The tile's global routing adjusts M6 by 10% instead of the platform's 25%. The
header SRAMs block M1 to M4, so over the header block M6 is the only
horizontal layer, and the east column's pins and the clock tree both cross the
west column on it. The tile places without the placer's routability rounds,
which never reached their target on this tile and stopped with GPL-0305 once
in CI and once in a trial. Placed so, global routing at 25% needed 22 rounds
to clear its overflow over the lower header row, and the clock nets that it
rerouted there took up to 133 ps of wire, which read hold at the header SRAMs
174 ps short; at 10% it cleared in 9 rounds and those paths met hold (record
tile_grt_pass4_trials, on early cluster views).

Scan
----

Scan is full scan with one chain family per clock, at most 1,600 flops a chain,
and no lockup latch. The cluster has 8,085 flops at eight compute PEs, so it
has six chains. The tile has six ``clk`` chains and one ``apb_clk``
chain of its own, and passes the clusters' 24 chains straight to its pins.
``scan_en`` and ``test_mode`` cross the cluster boundary without registers.
Each chain's scan_in and scan_out port has a BUFx2 beside its pin, so that a
cluster's scan pins present one small input to the tile's wires.

Sizing
------

The first synthesis of the cluster with twelve compute PEs gave 48,872 cells
(record cluster_n12_place). A compute PE is about 1,900 cells, and the
cluster's flops each bring a QN inverter and a reset gate, which is why the
count is twice the planned 25,000. The architecture accepts 8 to 12 compute
PEs, and 8 comes nearest 25,000, so ``N_CPE`` = 8. At eight the cluster
synthesizes to 43,552 cells (3,398 of them ABC's buffers) with 8,085 flops,
and it places with 42,506 cells at 53.9% on a die of 130.2 x 125.3 um
(records cluster_n8_place and cluster_n8_route).

Fewer compute PEs lower the packet rate in proportion for programs that need
the whole array. A program written for twelve PEs at L = 16 needs L = 24 on
eight, which gives 4 x 850 MHz / 24 = 141.7 Mpps for the tile. Programs that
fit in eight PEs at L = 16 keep the full 212.5 Mpps. The TTL decrement with
its incremental checksum takes all eight PEs, and so does the checksum update
after an ECN mark, so the per-flow counter (three PEs) runs in a context of
its own. The testbench's sustained workload mixes these contexts at L = 16.

Outline and RTL freeze
----------------------

The RTL was frozen as of commit e1ae0b2, the change to eight compute PEs. The
first full pass to GDS at both levels called for no RTL change, only flow and
constraint fixes. The budget run, the test of review finding R3, then stayed
open through the sixth pass at 7.19 cycles per header, and its fix (review
finding F11: the two-header outbox and the fixed slot start and offer times)
changed the cluster's RTL at commit cf16c50. Three defects at the tile's
ports (line rate after a full header buffer, APB completions around either
reset) changed the tile's RTL at commit 25742db, before any layout of cf16c50
had been signed off, so both levels are rebuilt from the RTL of 25742db
rather than changed by ECO. The cluster's RTL is that of cf16c50. The RTL is
frozen as of 25742db; every later change to it goes through the ECO process
with its own sign-off configuration.

The outlines follow from the starting utilization targets. At commit cf16c50
the cluster's core holds its synthesized cells (5,680 um2, ABC's buffers
included, because the repair after placement puts about as much back), the
growth to scan flops (671 um2), the four SRAMs (2,809 um2) and the taps
(about 41 um2). At 54% that is about 17,039 um2, which at 0.96 height over width
and whole row pairs gives a core of 133.272 x 127.980 um and, with a 0.54 um
margin, a die of 134.352 x 129.060 um (17,340 um2; floorplan log of the
rebuild from cf16c50). Before the change the cells took 5,200 um2 and the die
was 130.194 x 125.280 um (16,311 um2).

The tile places the four clusters in two columns with a 12 um channel in each
column, and sizes the spine between the columns for its own cells (12,238 um2
with ABC's buffers), their scan growth (504 um2) and taps (about 496 um2) at
52% beside the five SRAMs. Around the clusters of cf16c50 the spine comes out
82.35 um wide, and the die 352.13 x 271.35 um (95,550 um2), 1.30 to 1 with
the long edge south (floorplan log of CI's ``make check`` on a clean clone of
9380738); the channel in each column is 11.964 um. Before the change the
spine was 84.73 um and the die 346.19 x 263.79 um (91,323 um2).

=======  ==================  ==========  ==============  =========
Level    Die (um)            Area (um2)  Utilization     Placed at
=======  ==================  ==========  ==============  =========
Cluster  134.352 x 129.060   17,340      54%             54.1%
Tile     352.13 x 271.35     95,550      52% (own area)  51.7%
=======  ==================  ==========  ==============  =========

The placed figures are those of CI's ``make check`` on a clean clone of
9380738 (run place_fixed_latency).

Power
-----

The tile routes signals on M1 to M7 and keeps M8 and M9 for power. The
cluster uses M1 to M6 and has its supply pins on M6, where the tile's M7
straps land. The tile is fed from M9 at bump points on a 40 um grid, which
stands for the SoC's bump array.

Static IR drop is at most 3% of the supply, shared as 0.8% inside the cluster
and 2.2% in the tile's own grid, because the two drops add. For analysis each
256x64 SRAM draws 1.5 mW and each 256x128 SRAM and the flow table 3 mW. The
tile's grid also carries the clusters' current, and the cluster's abstract
carries no power. The tile's IR analysis therefore loads each cluster
instance with the total power of the cluster's own analysis, its four SRAMs
included, drawn at the cluster's M6 supply pins. Without that the tile run
would see only its own 12,000 or so instances and five SRAMs, and miss most of
the load.
