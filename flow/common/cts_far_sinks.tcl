# Registers far from their leaf buffer (sourced by cts_post.tcl as
# CTS_FAR_SINKS_TCL)
# The tree builder clusters a register that stands apart from the others
# into the nearest leaf group, however far that lies. On the tile's fourth
# pass one register of the dispatch unit hung 96 um from its leaf buffer
# and read 123.7 ps of clock slew at TT against the 60 ps limit. Each
# register more than CTS_SINK_MAX_UM from its leaf buffer moves to the
# nearest leaf net of the same tree, whose buffer stands at about the same
# depth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {$::env(CTS_SINK_MAX_UM) * $dbu}]
set leaf_drivers [dict create]
set far_sinks {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    error "cts_far_sinks: leaf net [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    error "cts_far_sinks: no location for the driver of [$net getName]"
  }
  dict lappend leaf_drivers $tree [list $net $dx $dy]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_limit} {
      lappend far_sinks [list $iterm $tree $net $distance $x $y]
    }
  }
}
set moved 0
foreach far $far_sinks {
  lassign $far iterm tree net distance x y
  set best ""
  set best_distance $distance
  foreach leaf [dict get $leaf_drivers $tree] {
    lassign $leaf candidate lx ly
    set d [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  set name [[$iterm getInst] getName]
  if {$best eq ""} {
    puts "cts_far_sinks: $name stays on [$net getName], [expr {$distance / $dbu}] um, no nearer leaf"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  puts [format "cts_far_sinks: %s from %s (%.1f um) to %s (%.1f um)" $name [$net getName] \
    [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
  if {$best_distance > $far_limit} {
    puts "cts_far_sinks: warning: $name still lies beyond $::env(CTS_SINK_MAX_UM) um"
  }
}
puts "cts_far_sinks: [llength $far_sinks] registers beyond $::env(CTS_SINK_MAX_UM) um of their leaf buffer, $moved moved"
