# Clock balance between the tile and its clusters (CTS_BALANCE_TCL, sourced by cts_post.tcl)
#
# The tree builder balances the tile's registers to each cluster clock pin
# plus the max_clock_tree_path of the cluster's view, which is the latest
# register inside the cluster. The cluster's boundary registers, which talk to
# the tile's, sit about 70 to 120 ps (SS) earlier than that, so every path out
# of a cluster lost that much hold and every path into one that much setup
# (runs/tile_n8_route.rst). We delay each cluster's clock pin here, one
# clock buffer at a time in front of the pin, until the mean latency of its
# boundary registers (the pin's arrival plus the latency that the view's run
# measured, cgra_cluster_CORNER.latency) comes as near the tile's mean
# register latency as a buffer allows, at whichever of the slow and fast
# corners is further off. Wire and cell delay scale differently between the
# corners, so one pin can be balanced at SS and still differ at FF.

namespace eval ::tile_balance {
  variable buffer $::env(CTS_BUF_LIST)
  variable corners {slow fast}
  variable max_buffers 12

  # Boundary latency inside the cluster, ps, from its view run
  proc cluster_latency {corner} {
    set file $::env(CLUSTER_VIEWS)/cgra_cluster_$corner.latency
    if {![file exists $file]} {
      error "cts_balance: $file is missing; the tile's tree needs the cluster run's views"
    }
    set fh [open $file]
    set text [read $fh]
    close $fh
    if {![regexp {mean_ps (-?[0-9.]+)} $text -> mean]} {
      error "cts_balance: no mean_ps in $file"
    }
    return $mean
  }

  # {corner ps}: mean latency of the tile's own registers on clk
  proc tile_latency {} {
    set sums {}
    set counts {}
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies clk]} {
      error "cts_balance: no register latency on clk"
    }
    dict for {pin corners} [dict get $latencies clk] {
      set cell [[$pin instance] cell]
      if {[string match cgra_cluster* [$cell name]] || [string match fakeram* [$cell name]]} {
        continue
      }
      dict for {corner seconds} $corners {
        dict incr counts $corner
        dict set sums $corner [expr {[expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}] + $seconds * 1e12}]
      }
    }
    set means {}
    foreach corner $::tile_balance::corners {
      if {![dict exists $counts $corner]} {
        error "cts_balance: no tile register latency at $corner"
      }
      dict set means $corner [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
    }
    return $means
  }

  # {corner ps}: arrival at a cluster's clock pin
  proc pin_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} {
      error "cts_balance: no clk arrival at $pin_name"
    }
    set arrivals {}
    foreach corner $::tile_balance::corners {
      if {![dict exists $found clk $corner]} {
        error "cts_balance: no clk arrival at $pin_name at $corner"
      }
      dict set arrivals $corner [expr {[dict get $found clk $corner] * 1e12}]
    }
    return $arrivals
  }

  # {x y} in um, a few um outside the cluster's edge in front of its clock
  # pin. The buffers stand there, so the long wire from the tree stays with
  # the tree's own driver and the last buffer drives only a few um. Placed at
  # that driver instead, the last buffer drove the long wire, which routed at
  # up to 383 ps of slew at the pin.
  proc pin_outside {inst iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "cts_balance: [$inst getName]/clk has no pin shape"
    }
    set box [$inst getBBox]
    set offset [expr {3 * $dbu}]
    set west [expr {$x - [$box xMin]}]
    set east [expr {[$box xMax] - $x}]
    set south [expr {$y - [$box yMin]}]
    set north [expr {[$box yMax] - $y}]
    set nearest [tcl::mathfunc::min $west $east $south $north]
    if {$nearest == $west} {
      set x [expr {[$box xMin] - $offset}]
    } elseif {$nearest == $east} {
      set x [expr {[$box xMax] + $offset}]
    } elseif {$nearest == $south} {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  proc run {} {
    variable buffer
    variable corners
    variable max_buffers
    set block [ord::get_db_block]
    set inside {}
    foreach corner $corners {
      dict set inside $corner [cluster_latency $corner]
    }
    set clusters {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "cgra_cluster"} {
        lappend clusters [$inst getName]
      }
    }
    if {[llength $clusters] == 0} {
      error "cts_balance: no cluster in the tile"
    }
    set clusters [lsort $clusters]
    set added 0
    # One buffer's delay at each corner: a first guess, then what the last
    # buffer at this pin gave. A first buffer can also speed the pin up,
    # where it splits a long wire from the tree; the guess then stands.
    set guess {slow 22.0 fast 13.0}
    set last_gap {}
    set open $clusters
    for {set round 0} {[llength $open] && $round < $max_buffers} {incr round} {
      sta::find_timing_cmd 1
      set tile [tile_latency]
      set next {}
      foreach name $open {
        set arrival [pin_arrival $name/clk]
        set gap {}
        foreach corner $corners {
          dict set gap $corner [expr {[dict get $tile $corner] - [dict get $arrival $corner] - [dict get $inside $corner]}]
        }
        set step $guess
        if {[dict exists $last_gap $name]} {
          set measured {}
          foreach corner $corners {
            dict set measured $corner [expr {[dict get $last_gap $name $corner] - [dict get $gap $corner]}]
          }
          if {[dict get $measured slow] > 0 && [dict get $measured fast] > 0} {
            set step $measured
          }
        }
        dict set last_gap $name $gap
        # The worse corner decides: one more buffer only where it brings the
        # larger of the two gaps down.
        set cost 0.0
        set predicted 0.0
        foreach corner $corners {
          set cost [expr {max($cost, abs([dict get $gap $corner]))}]
          set predicted [expr {max($predicted, abs([dict get $gap $corner] - [dict get $step $corner]))}]
        }
        puts [format "cts_balance: round %d %s pin %.1f ps, boundary %.1f ps, tile %.1f ps, gap %.1f ps at SS and %.1f ps at FF" \
          $round $name [dict get $arrival slow] [expr {[dict get $arrival slow] + [dict get $inside slow]}] \
          [dict get $tile slow] [dict get $gap slow] [dict get $gap fast]]
        if {$predicted >= $cost} {
          continue
        }
        set inst [$block findInst $name]
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        lassign [pin_outside $inst $iterm] x y
        set tag "clkbal_${name}_$round"
        insert_buffer -net [$net getName] -load_pins [get_pins $name/clk] -buffer_cell $buffer \
          -location [list $x $y] -buffer_name $tag -net_name $tag
        foreach new_net [$block getNets] {
          if {[string match "${tag}*" [$new_net getName]]} {
            $new_net setSigType CLOCK
          }
        }
        incr added
        lappend next $name
      }
      estimate_parasitics -placement
      set open $next
    }
    if {[llength $open]} {
      error "cts_balance: $open still early after $max_buffers buffers"
    }
    puts "cts_balance: $added clock buffers ahead of the cluster clock pins"
    return $added
  }
}

set ::tile_balance_added [::tile_balance::run]
