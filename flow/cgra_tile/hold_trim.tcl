# Hold buffers trimmed on setup paths, at the tile after the routing ECO
# (sourced by fill_pre.tcl, in the fill step's session, once route_eco.tcl
# has extracted and timed its last round)
#
# The ECO's hold repair sizes its buffers on estimated parasitics and picks
# the slowest hold cell. In signoff_pass9 it put an HB4xp67 (43 ps at FF,
# 98 ps at SS) ahead of the D pin of six egress output registers that also
# take the m_axis_tready budget path, where hold at FF needed about 0.2 ps:
# sign-off then read setup 10.3 ps short on u_egress/m_axis_tdata[215] and
# hold 43 ps in hand on the same pin. So on every endpoint whose setup slack
# on the extracted layout lies under ECO_TRIM_SETUP_PS, each hold buffer
# (HB1xp67 to HB4xp67) on its worst path is swapped for the smallest hold
# cell of the same threshold voltage with which the worst hold slack through
# its output, at every corner of the session, stays at ECO_HOLD_MARGIN or
# more. A buffer that needs its full size keeps it. The swapped cells keep
# their place, each narrower than before, and their nets are routed again.

namespace eval ::tile_trim {
  # Hold cells by size, smallest delay first
  variable sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

  proc size_of {master} {
    variable sizes
    if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      return {}
    }
    return [list [lsearch -exact $sizes $size] $vt]
  }

  proc hold_at {inst} {
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      return 1e30
    }
    return $slack
  }

  # Hold buffers on the worst path of every endpoint under the setup limit,
  # each once, in the order of the paths, worst first
  proc candidates {limit} {
    set block [ord::get_db_block]
    set found {}
    set ends [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        if {[llength [size_of [[$inst getMaster] getName]]] && [lsearch -exact $found $inst] < 0} {
          lappend found $inst
        }
      }
    }
    return [list [llength $ends] $found]
  }

  # Swaps each candidate for its smallest hold cell that keeps hold; returns
  # the swapped instances
  proc trim {limit margin} {
    variable sizes
    lassign [candidates $limit] count found
    puts "hold_trim: [llength $found] hold buffers on the worst paths of $count endpoints under $limit ps of setup slack"
    set swapped {}
    foreach inst $found {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      lassign [size_of $master] size vt
      set before_hold [hold_at $inst]
      set before_setup [get_property [get_pins $name/Y] slack_max]
      set kept $master
      for {set smaller 0} {$smaller < $size} {incr smaller} {
        set cell [lindex $sizes $smaller]_ASAP7_75t_$vt
        if {[llength [get_lib_cells -quiet */$cell]] == 0} {
          error "hold_trim: no Liberty cell $cell"
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        if {[hold_at $inst] >= $margin} {
          set kept $cell
          break
        }
      }
      if {$kept eq $master} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        puts [format "hold_trim: %s %s kept, hold %.2f ps, setup %.2f ps" $name $master $before_hold $before_setup]
        continue
      }
      lappend swapped $inst
      puts [format "hold_trim: %s %s -> %s, hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" $name $master $kept \
        $before_hold [hold_at $inst] $before_setup [get_property [get_pins $name/Y] slack_max]]
    }
    return $swapped
  }

  # The swapped cells' nets are routed again, as route_eco.tcl routes a round's
  proc route {block swapped} {
    set touched [dict create]
    foreach inst $swapped {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    check_placement -verbose
    global_route -start_incremental
    set removed 0
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "hold_trim: [dict size $touched] nets touched, $removed wires removed"
    global_route -end_incremental
    eco_detailed_route $block [list -output_drc $::env(REPORTS_DIR)/5_3_trim_drc.rpt -verbose 1 \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
    set nets [eco_marker_nets $::env(REPORTS_DIR)/5_3_trim_drc.rpt $block]
    if {[dict size $nets]} {
      error "hold_trim: [dict size $nets] nets with router markers after the trim: [dict keys $nets]"
    }
    if {![design_is_routed]} {
      error "hold_trim: the design has unrouted nets"
    }
  }
}
