# Reroute the nets of the markers that detailed routing left (POST_DETAIL_ROUTE_TCL)

# The router can end its iterations on a few markers that a fresh route of
# their nets clears, such as an M1 via enclosure beside another net's pin.
# Each round takes up to ROUTE_CLEANUP_ROUNDS fresh routes of every net that a
# marker names, and stops once none is left.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ROUTE_CLEANUP_ROUNDS)] ? $::env(ROUTE_CLEANUP_ROUNDS) : 3}]

proc marker_nets {report block} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route_cleanup: marker names net $name, which the database lacks"
        }
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        dict set nets $name $net
      }
    }
  }
  close $file
  return $nets
}

for {set round 1} {$round <= $rounds} {incr round} {
  set nets [marker_nets $report $block]
  if {[dict size $nets] == 0} {
    puts "route_cleanup: no marker left"
    break
  }
  puts "route_cleanup: round $round, rerouting [dict size $nets] nets: [dict keys $nets]"
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}
