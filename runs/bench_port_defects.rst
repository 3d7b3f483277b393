bench_port_defects
==================

Three defects at the tile's ports, each found on the RTL of cf16c50 and each
given a test in the bench before its fix (commit 627bbc6, tests; 25742db,
RTL). Runs: ``signoff run signoff/cgra_tile.toml --only lock,design,bench
-j 4`` on a clone of 627bbc6 without the RTL fix and on one with it, while the
cluster's layout run held the machine's load at about 15.

Line rate after a full header buffer
------------------------------------

Framing let a new header start while fewer than 16 were framed and not yet
started by dispatch. With the buffer full, the refill of packet n + 16
started one cycle after dispatch started packet n, and its four writes, which
go first, fell on bank n mod 2 in the cycles in which dispatch read packet
n's beats 2 and 3 and then packet n + 1's beats 0 and 1 from the other bank.
Every header lost four read cycles, and ingress and dispatch locked at eight
cycles per header: after one egress stall of about 100 cycles, and with a
context at L from 20 to 31 whenever the buffer filled. The fix counts a
header out when dispatch reads its beat 2, so that the refill's writes follow
packet n's last read while packet n + 1 is read from the other bank (plan,
Data path and rate).

The stalls run (both seeds) now ends with a core reset and pass-through
headers from a source that never pauses: the egress held until
``s_axis_tready`` falls and 500 to 1,000 cycles more, then open, with the
rate taken over 256 headers after 64 have left; then context 0 at four slot
lengths with the egress always ready.

======================================  ==========  =========
stalls run figure (cycles per header)   before fix  after fix
======================================  ==========  =========
after an egress hold of 991 cycles      7.766       4.000
L = 24 (L/4 = 6.00)                     7.739       6.000
L = 20 (5.00)                           not read    5.000
L = 21 (5.25)                           7.722       5.250
L = 26 (6.50)                           not read    6.500
======================================  ==========  =========

The figures before the fix lie under 8.0 because the buffer's last drain falls
inside the tail that is measured.

APB completions during an APB reset
-----------------------------------

The APB reset reaches the slave up to three ``apb_clk`` edges after the pin.
In that window the acknowledge of an access that the master had dropped took
the slave to its completing state, and the master's next access, set up on
the first edge after the fall, completed at its first access edge with the
dropped access's data. The slave now abandons an access whose ``psel`` falls
before it completes. The apb_reset run (both seeds) ends with 30 APB resets
that cut a flow-state write of half 1, 2 to 6 cycles after its setup, each
followed by a read set up on the first edge after the fall.

Before the fix 6 of 30 reads on each seed failed, for example::

  BENCH ERROR t=49270.048 ns clk 41896 apb 4927: read of 4378 set up during the APB reset returned 00000000 with pslverr 0; the register holds 00000101 (write cut 4 cycles + 2.8 ns after its setup)

After it all 30 return their register's value after the reset. Under L = 64
traffic, as the defect was first seen, the same sweep caught 2 of 30 on one
seed and none on the other, so it runs without traffic, where the write is
served at once and its acknowledge comes at a fixed time.

Core-side reads cut by a core reset
-----------------------------------

``cfg_bus`` cleared its response on the core reset, on the edge after it had
raised the acknowledge that the APB side had already caught, and the APB side
then completed the read without an error and with zero data. The response
now has no reset and stays until the next access finishes. The core_reset run
(both seeds) cuts 32 reads of a flow-state row holding non-zero halves with
minimum resets stepped 2.5 ns apart over the read.

Before the fix reads cut 15.8 to 21.8 ns after their setup completed without
an error and read zero (7 and 8 errors on the two seeds)::

  BENCH ERROR t=41080.048 ns clk 34932 apb 4108: flow-state read of 73f8 with rst_n falling 15.80 ns after its setup completed without pslverr and read 00000000; the row holds aaaa5555

After it 6 or 7 of the 32 reads end with ``apb_pslverr`` and every other one
returns the row.

The request's address and data, which cross the other way under the same
handshake, are taken by the core within three ``clk`` cycles of the request's
rise; an APB reset clears them together with the request, and an access
abandoned by ``psel`` leaves them as they are. Only a core that enters its
idle state within those three cycles of an APB reset that cleared a request
could take the cleared values, a read of word 0 with no effect; no test
reaches that case.

Run time
--------

The twelve runs took 45.1 s together after the fix and 45.7 s before it
under a layout run's load, against 31.5 s for the bench before these tests
at low load. In CI on a clean clone of f2f81e4, which adds ten APB resets
that cut a one-wait-state access (reaching the slave's abandon of such an
access, which no run reached before), they took 39.4 s at the tile and 38.2 s
at the cluster, under the 40 s that the command allows before it notes slow
runs.
