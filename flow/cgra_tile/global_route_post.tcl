# The tile's hook after global routing (POST_GLOBAL_ROUTE_TCL): slew on the
# final global routes
#
# The flow repairs slew ahead of its hold repair, and the incremental routing
# after the hold buffers (972 on the fourth pass) reroutes nets through the
# spine. At the end of the step, header-buffer write-data nets from the south
# half of the spine to their buffers north of the row gap read up to 691.6 ps
# of slew on their global routes, a detour on M2 and M3 (at
# u_header_buffer/place8413/A, against 320 ps). On the third pass the repair
# on the routed database only resized such drivers; it places a new buffer on
# the wire that it estimates from the pins, not on the routed one. So slew is
# repaired again here on the final global routes, with the margin of the
# flow's repair (GRT_SLEW_MARGIN), for GRT_SLEW_ROUNDS rounds at most.

proc grt_slew_rounds {} {
  set rounds $::env(GRT_SLEW_ROUNDS)
  if {![string is integer -strict $rounds] || $rounds < 1} {
    error "global_route_post: GRT_SLEW_ROUNDS wants a count, got '$rounds'"
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set count [sta::max_slew_violation_count]
    utl::info FLW 986 "slew on the final global routes, before round $round: $count pins over their limit"
    if {$count == 0} {
      return
    }
    report_check_types -max_slew -violators -digits 1
    global_route -start_incremental
    repair_design_helper
    detailed_placement
    global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_$round.rpt
  }
  estimate_parasitics -global_routing
  set count [sta::max_slew_violation_count]
  if {$count > 0} {
    report_check_types -max_slew -violators -digits 1
    utl::warn FLW 987 "slew on the final global routes: $count pins still over their limit after $rounds rounds"
  } else {
    utl::info FLW 986 "slew on the final global routes, after $rounds rounds: no pin over its limit"
  }
}
grt_slew_rounds
report_worst_slack -max
report_worst_slack -min
