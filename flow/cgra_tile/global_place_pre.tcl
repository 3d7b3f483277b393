# Exceptions and scan enable during global placement (PRE_GLOBAL_PLACE_TCL)
#
# The scan swap after the floorplan destroys each flop before it creates its
# twin, and the SDC that the flow carries on from there has lost every
# swapped flop from its exceptions. Left so, the paths between clk and
# apb_clk were timed edge to edge in placement (8 ps apart at the nearest
# edges, WNS -236.9 ps and TNS -12.2 ns at SS), where the SDC bounds them to
# one clk period. Timing-driven placement reads the SDC again. Read in the
# swap's own session, it crashed OpenSTA (signal 11 in PathDelay::mergeable).
source $::env(PROJECT_SDC)

# The timing-driven passes of global placement stop with RSZ-2008 when they
# rebuffer scan_en, which reaches every scan flop and clock gate from one
# north pin. We keep it out of those passes, and repair_design buffers it
# on the placed cells after global placement.
set_dont_touch [get_nets scan_en]
