bench_budget_fixed_latency
==========================

The ``budget`` run had stayed at 7.19 cycles per header (records
bench_budget_one_header_inbox and bench_budget_outbox_window). This run
decided the fix of review finding F11.

Cause
-----

In the budget mix at line rate, ingress takes a beat in every cycle, the
egress stream sends one in every cycle, the header buffer's banks are busy in
every cycle, and each memory PE's SRAM port is booked in all 16 cycles of a
slot (seven program accesses, four inbox writes, four outbox reads and the
configuration cycle). No stage can make up a lost cycle, so the figure, which
counts from the first header's last egress beat, holds only if every packet
takes the same number of cycles from ingress to egress. With a one-header
outbox the rows could be read only after the previous header had left, which
ties the reads to the pull; and a slot started as soon as its header was in
the SRAMs, and a packet was offered as soon as its rows were in. Those cycles
depend on the steps that the running and the next programs hold, so the
first header of a cluster, which meets an idle port, left earlier than the
later ones, and the later ones early or late as the programs alternated.

Fix
---

The outbox holds two headers, so a finished packet's rows can be read in any
free port cycle of the next slot. Two earliest times then make the latency
fixed (specification, Inbox and outbox):

* a slot starts no earlier than 27 cycles after its header's beat 0 is at the
  cluster's pins (HEADER_AGE = 24 cycles after the inbox captures it). The
  header is then whole in the inbox when the slot ahead of it starts, and its
  four writes take the first of that slot's eight free port cycles;
* a finished packet is offered at the pins no earlier than 22 cycles after
  its outbox entry took it (RELEASE_AGE = 20), which is cycle e+23 after a
  last step in cycle e. The latest read that the next slot can give it is in
  its step 15 (cycle e+16), whose row is offered at the pins in cycle e+20.

A context with L = 16 thus has a fixed latency from ingress to egress, and the
idle cluster's first header waits as long as the later ones.

Range
-----

Scratch copies of the tree at 6e0ca34 with this RTL and the two times varied
(not committed), built with the bench's own Verilator command and compiled at
-O0, ran ``budget``, ``workload``, ``stalls`` and ``stalls +seed=2``:

============  ============  ==================  ==================
HEADER_AGE    RELEASE_AGE   budget              workload
============  ============  ==================  ==================
14            20            4.02 (fails)        4.00
18            20            4.00                4.00
20            20            4.00                4.00
22            20            4.00                4.00
26            20            4.00                4.00
28            20            4.00                4.00
30            20            6.75 (fails)        4.00
22            14            4.00                4.00
22            17            4.00                4.00
22            21            4.00                4.00
22            22            4.00                4.00
22            24            4.12 (fails)        5.66 (fails)
22            26            5.64 (fails)        7.19 (fails)
============  ============  ==================  ==================

``stalls`` and ``stalls +seed=2`` passed in every row. The failing rows were
not traced. By the derivation, below 18 the header is not yet whole in the
inbox when the slot ahead of it starts, above 28 its credit comes back too
late for the header after next, so that dispatch loses the header buffer's
window, and above 22 the outbox entry is not free again when the packet after
next finishes. The budget mix passes down to 14, since its
programs leave the port free early enough; 17 is the bound for any program
within the budget (the read in step 15 above). The chosen 24 and 20 lie
inside both ranges: 6 and 4 cycles from the header time's failures, 3 from
the bound of the release time below and 2 from its failure above.

Figures at the commit
---------------------

``make coverage`` on a clean clone of cf16c50 (6 jobs), with the budget run
in both levels' lists::

    cgra_tile     PASS  bench        16 of 16 items passed, 344 s
                  PASS  coverage     4 of 4 items passed, 454 s
                        lines 100 %, 941 of 941; branches 100 %, 378 of 378
                  PASS  mutants      2 of 2 items passed, 764 s
                        28 of 30 caught; control 20 of 20
    cgra_cluster  PASS  bench        15 of 15 items passed, 334 s
                  PASS  coverage     3 of 3 items passed, 333 s
                        lines 100 %, 449 of 449; branches 100 %, 178 of 178
                  PASS  mutants      2 of 2 items passed, 657 s
                        29 of 30 caught (1 set aside by rule); control 20 of 20

The twelve runs of the tile's bench took 36.3 s together. The budget run's
trace of cluster 0 showed step 0 of every slot 27 cycles after its header's
beat 0 at the pins, and ``hdr_out_valid`` rising at the pins 23 cycles after
step L-1, one slot every 16 cycles.

Survivors. The cluster's survivor (``cluster_outbox.sv``: the slice flags
set instead of cleared when an entry takes a packet) offers a header at its
earliest time whether or not its rows are in; the budget and workload runs
read every row before that time. The ``regs`` run's 64-step slot then held
memory PE 0's port with sixteen lookups from step 1 (commit ef17a2d, eight
before), so that the reads of the packet before it come after that time;
the mutant still survived (``signoff run signoff/cgra_cluster.toml --only
lock,design,bench,coverage,mutants`` on a clone of ef17a2d, the same draw:
29 of 30, 20 of 20, coverage 100% of 449 lines and 178 branches). By the
cycle counts, the reads then land at about steps 23 to 26, and the pull that
follows the offer reaches the cluster about four cycles after it, so the
drain, which sends row j in the j-th cycle after the pull, still finds every
row loaded. A stream holds a port for at most 16 steps, so no program within
the rules delays the reads further, and the survivor stays listed. The tile's two
survivors cannot be seen at the tile's ports: the clock gate of one outbox
slice register that a reset does not open (the register is loaded again
before any header that holds it is offered), and ``hdr_out_valid`` kept high
while a header drains (the tile pulls a cluster at most once in 16 cycles).
A check at the cluster's pins would catch the second, but the bench may not
reach inside the design (sign-off's design check fails it), and the cluster
has no bench of its own.

Synthesis of the cluster with this RTL (scratch copy, HEADER_AGE 22) gave
46,137 cells and 8,429 um2 against 43,548 and 7,952 um2, with 9,211 flops
against 8,089 (six chains of 1,535 or fewer flops at the rebuild's
placement, against the limit of 1,600).
