signoff_pass7 and signoff_pass8
===============================

Two runs of ``make signoff`` on clean clones of the RTL of cf16c50, each in a
new build area, on 14 threads for detailed routing and 6 for the rest. Neither
reached the end of the cluster's routing ECO: each was stopped with its
session, and the machine was replaced before the next, so both build areas
were lost. The tile did not start in either.

signoff_pass7 (clone of cf16c50, restarted at d87c3d6 after global route)
routed the cluster with no violation in 1 h 51 min. signoff_pass8 (clone of
6b21995) repeated every stage with the same figures, since the flow runs at a
fixed thread count, and routed in 1 h 17 min with only CI beside it at nice
19:

==================  ==============================================
Stage               Cluster figure (both runs)
==================  ==============================================
Placement           45,160 cells, 54.1%, six chains, at most 1,535
                    flops
Clock tree          setup +10.5 ps, hold +1.9 ps
Global route        setup +11.3 ps, hold +4.0 ps, 988 hold
                    buffers, no overflow after three extra rounds
Detailed routing    24,669, 5,183, 4,489, 193, 4, 3, 3, 0 markers
Before the ECO      setup +27.2 ps, hold -0.7 ps (one endpoint),
                    30 slew misses
ECO, first round    254 hold buffers, 256 cells padded, 513 nets
==================  ==============================================

In signoff_pass8 the ECO's router stopped on a pin without an access point
(DRT-1231), the SI pin of memory PE 2's ``u_port_data.q[61]`` register (the
log was lost with the build area; the pin is as the session noted it).
flow/common/finish.sh listed that pin's net and started the step again 41
minutes after the first start, with 514 nets touched and 258 wires removed;
its router stood at 1,759, 1,509 and 1,491 markers after three rounds when
the session ended. The routing ECO now routes that net again from the start
(flow/cgra_cluster/eco_edits.tcl, commit 32700a5), as it does the net that
stopped the fourth pass.

CI on a clean clone of 6b21995 (``.ci/run``, empty environment, beside
signoff_pass8 at nice 19) passed in 3,893 s: cases-check 5 s, coverage
1,306 s, check 2,582 s.
