# Tile edits in the routing ECO, sourced by eco_edits.tcl: the step's timing
# brought to sign-off's where the session's corners make them differ. The
# first acts on this session's constraints only, the second adds buffers.
#
# The setup uncertainty at the SRAM clock pins and the *_pin port registers,
# which this step once set because the SDC's flow branch gave those pins a
# hold uncertainty alone (review finding F18), now comes from the SDC.
#
# 1. The budgets of the clusters' scan outputs
#
# The clusters' scan outputs, the ports nearest their budget, are timed here
# with ECO_SCAN_OUT_MARGIN_PS more than their SDC budget of half the clk
# period (constraints, resets, scan and test), since flat timing read the
# path to scan_out[20] 5.7 ps worse than sign-off on the clusters' views (run
# tile_route_pass5). Their budget counts from the register nearest the slow
# corner's mean, the one that sign-off's session at SS takes, and not from
# the one that this session's two corners give. Only the setup budget moves;
# hold keeps the SDC's. The APB chain's output, scan_out[6], stays on
# apb_clk.
#
# 2. Long wires on those outputs
#
# The scan outputs of the south clusters run about 230 um up the spine to the
# north edge through three buffers that the flow placed unevenly: on the
# fifth pass, place10169 drove 142 um to wire4146 with 200.9 ps of slew at
# its end and 65.6 ps of wire (run tile_route_pass5). The repair on the
# routed layout only resizes on this path (probe of run tile_route_pass6:
# -34.3 to -14.4 ps against the budget above, no buffer inserted). So on each
# scan output that misses its budget here, every net of its buffer chain
# whose driver lies more than ECO_SCAN_OUT_SPLIT_UM from its single load gets
# a BUFx12f halfway, ahead of the repair, which then sizes the chain.

namespace eval ::tile_eco {
  # The register clock pin nearest the mean arrival of clock at one corner,
  # ranked as at_mean_arrival ranks them with only that corner loaded
  proc nearest_mean {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
      error "eco_timing: no mean arrival of $clock at corner $corner"
    }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      set off [expr {abs([dict get $rising $name $corner] - $mean)}]
      lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "eco_timing: no register on $clock at corner $corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    return [list $pin $label [expr {$off * 1e12}] [expr {$mean * 1e12}]]
  }

  # Centre of an instance pin's shapes, in database units
  proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco_timing: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
  }

  # The nets from a port back to the cluster pin that drives it, each with its
  # driver and its single load, port first; the walk stops at a driver that
  # is no buffer or a net with more than one load.
  proc port_chain {block port_name} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "eco_timing: no port $port_name"
    }
    set net [$bterm getNet]
    set found {}
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] + [llength [$net getBTerms]] != 1} {
        break
      }
      lappend found [list $net $driver [lindex $loads 0]]
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    return $found
  }
}

# 1. The clusters' scan outputs
set eco_scan_ports {}
foreach port [get_ports -quiet {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[6\]"} {
    lappend eco_scan_ports $port
  }
}
if {[llength $eco_scan_ports] != 30} {
  error "eco_timing: [llength $eco_scan_ports] core scan outputs found, 30 expected"
}
lassign [::tile_eco::nearest_mean clk slow] eco_scan_reference eco_scan_label eco_scan_off eco_scan_mean
set eco_scan_budget [expr {[get_property [get_clocks clk] period] / 2 + $::env(ECO_SCAN_OUT_MARGIN_PS)}]
set_output_delay -clock clk -reference_pin $eco_scan_reference -max $eco_scan_budget $eco_scan_ports
puts [format "eco_timing: %d scan outputs timed from %s (%.1f ps from the slow mean %.1f ps), -max %.1f ps" \
  [llength $eco_scan_ports] $eco_scan_label $eco_scan_off $eco_scan_mean $eco_scan_budget]

# 2. Long wires on the scan outputs that miss their budget
set eco_split_dbu [expr {round($::env(ECO_SCAN_OUT_SPLIT_UM) * [$block getDbUnitsPerMicron])}]
set eco_split_master BUFx12f_ASAP7_75t_R
set eco_split_count 0
foreach port $eco_scan_ports {
  set name [get_full_name $port]
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack >= 0} {
    continue
  }
  foreach link [::tile_eco::port_chain $block $name] {
    lassign $link net driver load
    if {$load eq ""} {
      # the port's own net: its load is the port
      set bterm [lindex [$net getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found lx ly
      if {!$found} {
        error "eco_timing: port $name has no pin"
      }
    } else {
      lassign [::tile_eco::pin_xy $load] lx ly
    }
    lassign [::tile_eco::pin_xy $driver] dx dy
    set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$length <= $eco_split_dbu} {
      continue
    }
    set micron [$block getDbUnitsPerMicron]
    set x [expr {($lx + $dx) / 2.0 / $micron}]
    set y [expr {($ly + $dy) / 2.0 / $micron}]
    incr eco_split_count
    set buffer_name eco_scan_split$eco_split_count
    insert_buffer -buffer_cell $eco_split_master -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name $buffer_name -net_name eco_scan_split_net$eco_split_count
    lappend ::eco_nets [$net getName]
    puts [format "eco_timing: %s (%.1f ps): net %s, %.1f um from %s/%s, buffer %s at (%.1f, %.1f) um" \
      $name $slack [$net getName] [expr {double($length) / $micron}] [[$driver getInst] getName] \
      [[$driver getMTerm] getName] $buffer_name $x $y]
  }
}
puts "eco_timing: $eco_split_count buffers on long scan output wires"
