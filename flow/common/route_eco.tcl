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
# ECO_CLEANUP_ROUNDS, fresh routes of the nets that a marker names.

set block [ord::get_db_block]
set ::eco_corners [sta::scenes]

# Port budgets follow the built tree, as in the flow after the tree.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# Extraction runs in a session of its own: once a session has extracted, its
# detailed router read the routed layout with 660,000 markers where a session
# without extraction read none.
proc eco_extract {name} {
  set base $::env(RESULTS_DIR)/5_3_eco_$name
  set spef $base.spef
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef"
  close $script
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $base.tcl >& $base.log
  file delete $base.odb
  # One SPEF serves every corner, and each corner needs it read by name.
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  puts "route_eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -violators
}

eco_extract before
eco_report "before, on the extracted routed layout"

# What each instance is now, to find the cells that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_dont_use $::env(ECO_DONT_USE)
global_route -start_incremental

# Level edits: a list of instances that must move may be left in ::eco_move.
set ::eco_move {}
if {[info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne ""} {
  source $::env(ECO_EDITS_TCL)
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
# ASAP7's Liberty counts time in ps, so the margins go in as they are.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new, resized and listed cells move: every other placed cell is locked
# for the legalisation and set back to placed after it.
# A new or resized cell keeps a site clear on each side: abutting an old
# cell, it can take the access point that the old cell's wire uses. The
# cluster's first two runs stopped in the router's third iteration on such a
# pin, u_out_meta.q[9] SI (DRT-1231), also with the nets of every cell within
# 1 um of a changed cell routed again.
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
puts "route_eco: [llength $padded] new or resized cells padded"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
if {[info exists ::eco_nets]} {
  foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
set moved 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr moved
  }
}
puts "route_eco: [dict size $touched] nets touched, $moved wires removed"
global_route -end_incremental


# The router's first three iterations each pass over the whole block, which
# takes 10 to 12 minutes here; the later ones work only where markers are,
# and a marker that stays after a few of them stays to the last.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# Nets that a marker names are routed afresh, a few rounds at most.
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
for {set round 1} {$round <= $::env(ECO_CLEANUP_ROUNDS)} {incr round} {
  set nets [eco_marker_nets $::env(REPORTS_DIR)/5_3_eco_drc.rpt $block]
  if {[dict size $nets] == 0} {
    puts "route_eco: no marker left"
    break
  }
  puts "route_eco: cleanup round $round, [dict size $nets] nets: [dict keys $nets]"
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}

eco_extract after
eco_report "after, on the extracted routed layout"
