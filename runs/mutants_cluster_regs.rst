mutants_cluster_regs
====================

The cluster's mutants check of the third pass passed its bars with seven
survivors (signoff_pass3). Each now has a test in the ``regs`` run of the
tile's bench, which keeps its twelve runs. ``signoff run
signoff/cgra_cluster.toml --only lock,design,bench,mutants -j 4`` ran on the
tree before (commit f5731d5) and after (commit 8bce442), with the same draw::

    before:  27 of 30 caught, 16 of 20 in control logic, 7 survivors
    after:   PASS  mutants      2 of 2 items passed, 843 s
             note: all: set aside by rule, without proof, and redrawn: 8.

=====  ==============================================  =======================================================
Draw   Mutant                                          What the ``regs`` run now does
=====  ==============================================  =======================================================
1      cluster_cfg.sv:174, ``word[1:0] == 2'(mpe)``    Context 2 holds a 64-step program in which no memory PE
       stuck at 1 (``mpe_read_select``)                word holds all the bits of another, so a read-back that
                                                       ORs in memory PE 0's word shows.
6      compute_pe_alu.sv:26, bit 2 of the sum plus     Compute PE 7 does ADDC with an immediate that carries
       one inverted                                    for most data, and its result is rewritten into beat 1.
16     memory_pe.sv:218, ``next_in_slot`` stuck at 1   Memory PE 3 reads and rewrites in step 0 of a 64-step
                                                       slot, so the error bit would also mark the next packet,
                                                       which starts at once.
90     compute_pe_alu.sv:45, the ``OP_SWAP`` arm       The tails of ``alu_second`` take PASSB, SWAP and SUB, so
       never taken                                     compute PE 4 swaps a live value.
93     compute_pe.sv:132, ``select_a`` stuck at 0      Compute PE 4 selects on its r1, which holds a nonzero
                                                       constant from step 5.
105    compute_pe.sv:152, the r1 window also writes    Compute PE 3 writes r1 and takes B from r0, which no
       r0                                              window writes.
106    cluster_outbox.sv:196, ``reset || accept``      Memory PE 0 holds its port with 16 lookups from step 8
       stuck at 0 (``slice_valid``)                    while the outbox still reads the packet before, so a
                                                       header sent early carries a stale beat 3.
=====  ==============================================  =======================================================

The context 3 mask check (all ones written to every word, implemented bits
read back in each cluster) moved from the vectors into the bench's register
checks, which frees context 3 for the full-budget lookups. The cluster's
coverage stayed at 100% of lines (412) and of branches (161). The model's
self-test gained a check of the long slot against a direct calculation.

Draw 106 is caught by two headers only, both on cluster 1, whose ALU slots
are long enough that the egress waits for it at that moment. A change of the
RTL's timing could hide it again. The eleven runs of the cluster's list took
36.0 s together in the last mutant run, and the tile's twelve about 39 to
41 s under the load of a layout run beside them, which the bench check notes
as over 40 s.
