# Repair on the routed database, ahead of fill (PRE_FILLCELL_TCL)
#
# The last repair of the flow runs after global routing, on estimated
# parasitics. After detailed routing, extraction reads some hold and slew a
# few ps or percent worse, and sign-off reads the extracted layout. This step
# extracts the routed layout, applies the level's own edits (ECO_EDITS_TCL),
# repairs slew, setup and hold on the extracted parasitics with margins, lets
# only new, resized and edited cells move, and routes again only the nets whose
# pins changed. The fill step's session has loaded 5_2_route.odb.
#
# Settings (environment): ECO_DONT_USE, the approved list's complement;
# ECO_HOLD_MARGIN and ECO_SETUP_MARGIN in ps; ECO_SLEW_MARGIN in percent;
# ECO_EDITS_TCL, optional; ECO_ROUTE_ITERATIONS, the router's iterations;
# ECO_CLEANUP_ROUNDS, fresh routes of the nets that a marker names;
# ECO_ROUNDS, repair and route rounds at most; ECO_ACCESS_NETS, the file of
# nets on whose pins the router stopped in earlier runs.

set block [ord::get_db_block]
set ::eco_corners [sta::scenes]
set ::clock_tree_built 1

# Extraction runs in a session of its own: once a session has extracted, its
# detailed router read the routed layout with 660,000 markers where a session
# without extraction read none.
proc eco_extract {name} {
  set base $::env(RESULTS_DIR)/5_3_eco_$name
  set ::eco_spef $base.spef
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $::eco_spef"
  close $script
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $base.tcl >& $base.log
  file delete $base.odb
  eco_read_spef
}

# One SPEF serves every corner, and each corner needs it read by name.
proc eco_read_spef {} {
  foreach corner $::eco_corners {
    read_spef -corner $corner $::eco_spef
  }
}

proc eco_report {label} {
  puts "route_eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -violators
  puts "route_eco: setup violations [sta::endpoint_violation_count max], hold violations\
    [sta::endpoint_violation_count min], slew violations [sta::max_slew_violation_count]"
}

# Port budgets follow the built tree, as in the flow after the tree, and count
# from the register nearest the mean clock arrival, which the SDC finds when
# it is read. Read before the routed layout's parasitics, it took registers up
# to 30 ps from the mean, and the step then repaired against budgets that
# sign-off does not use (runs/route_eco_trials.rst). So the SDC is read once
# the extracted parasitics are in, and they are read again after it.
eco_extract before
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
eco_read_spef
eco_report "before, on the extracted routed layout"

# The router can stop on a pin without an access point (DRT-1231), in its
# third iteration, on a net that the repair did not touch; with that net's
# wire removed as well from the start, the cluster's step passed
# (runs/route_eco_trials.rst). Run again in the same session after the stop,
# the tile's trial went from 2,726 markers to 14,772 and stayed at 462, on
# clock nets among others. So a stop ends the step, and the pin's net goes
# into ECO_ACCESS_NETS, whose nets every later run of the step routes again;
# the level's make runs the step again while the list grows. The error names
# only its code, so the pin is read from the step's log.
proc eco_detailed_route {block route_args} {
  if {![catch {detailed_route {*}$route_args} message options]} {
    return
  }
  set log $::env(LOG_DIR)/5_3_fillcell.tmp.log
  set pin ""
  if {[file exists $log]} {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
        set pin $name
      }
    }
    close $file
  }
  if {![string match *DRT-1231* $message] || $pin eq ""} {
    return -options $options $message
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "route_eco: DRT-1231 names pin $pin, whose instance the database lacks"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "route_eco: DRT-1231 names pin $pin, which has no net"
  }
  set name [[$iterm getNet] getName]
  if {[lsearch -exact $::eco_access_nets $name] >= 0} {
    error "route_eco: DRT-1231 at $pin, whose net $name was already routed again"
  }
  set file [open $::env(ECO_ACCESS_NETS) a]
  puts $file $name
  close $file
  error "route_eco: DRT-1231 at $pin; its net $name is now in $::env(ECO_ACCESS_NETS), and the step must run again"
}

# Nets that earlier runs of the step stopped on
if {![info exists ::env(ECO_ACCESS_NETS)]} {
  set ::env(ECO_ACCESS_NETS) $::env(RESULTS_DIR)/5_3_eco_access_nets.txt
}
set ::eco_access_nets {}
if {[file exists $::env(ECO_ACCESS_NETS)]} {
  set file [open $::env(ECO_ACCESS_NETS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend ::eco_access_nets [string trim $line]
    }
  }
  close $file
  puts "route_eco: [llength $::eco_access_nets] nets from $::env(ECO_ACCESS_NETS) routed again"
}

# Nets that a marker names
proc eco_marker_nets {report block} {
  set nets [dict create]
  if {![file exists $report]} {
    error "route_eco: no marker report $report"
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route_eco: marker names net $name, which the database lacks"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set nets $name $net
        }
      }
    }
  }
  close $file
  return $nets
}

# One round: repair, legalise the new and changed cells, route their nets
proc eco_round {block round} {
  # What each instance is now, to find the cells that the repair touches
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  set_dont_use $::env(ECO_DONT_USE)
  global_route -start_incremental

  # Level edits, in the first round only: a list of instances that must move
  # may be left in ::eco_move, and nets to route again in ::eco_nets.
  set ::eco_move {}
  set ::eco_nets {}
  if {$round == 1 && [info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
    source $::env(ECO_EDITS_TCL)
  }

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  # ASAP7's Liberty counts time in ps, so the margins go in as they are.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # Only new, resized and listed cells move: every other placed cell is locked
  # for the legalisation and set back to placed after it. A new or resized
  # cell keeps a site clear on each side, so that it does not take the access
  # point that an old neighbour's wire uses.
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $::eco_move $name] >= 0} {
      continue
    }
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      lappend padded $inst
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells [lmap inst $padded {$inst getName}]] -left 1 -right 1
  }
  puts "route_eco: round $round, [llength $padded] new or resized cells padded"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells [lmap inst $padded {$inst getName}]] -left 0 -right 0
  }
  check_placement -verbose

  # Nets of new, moved and resized cells, and nets that the edits changed
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set extra $::eco_nets
  if {$round == 1} {
    lappend extra {*}$::eco_access_nets
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set moved 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr moved
    }
  }
  puts "route_eco: round $round, [dict size $touched] nets touched, $moved wires removed"
  global_route -end_incremental

  # The router's first three iterations each pass over the whole block, which
  # takes 10 to 12 minutes at the cluster; the later ones work only where
  # markers are, and a marker that stays after a few of them stays to the last.
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  eco_detailed_route $block $route_args

  # Nets that a marker names are routed afresh, a few rounds at most.
  for {set cleanup 1} {$cleanup <= $::env(ECO_CLEANUP_ROUNDS)} {incr cleanup} {
    set nets [eco_marker_nets $::env(REPORTS_DIR)/5_3_eco_drc.rpt $block]
    if {[dict size $nets] == 0} {
      puts "route_eco: no marker left"
      break
    }
    puts "route_eco: cleanup $cleanup, [dict size $nets] nets: [dict keys $nets]"
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    eco_detailed_route $block $route_args
  }
  if {![design_is_routed]} {
    error "route_eco: the design has unrouted nets"
  }
}

# Repair sees a net that it changed without the routed layout's parasitics,
# and the router then lays it out otherwise: on the tile's trial a hold
# buffer took half of a header-buffer net, whose SRAM input then lost 89 ps
# of wire and failed hold by 4 ps (runs/route_eco_trials.rst). So a round
# that leaves a violation on the extracted layout is followed by another,
# up to ECO_ROUNDS.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  eco_round $block $round
  eco_extract after_$round
  eco_report "after round $round, on the extracted routed layout"
  if {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0
      && [sta::max_slew_violation_count] == 0} {
    break
  }
}
