# Tile edits in the routing ECO (ECO_EDITS_TCL, sourced by route_eco.tcl)
#
# Registers on port paths must sit within 5% of the period (58.8 ps) of the
# mean register arrival at every corner. The tree builder balances each clock
# gate's branch with a chain of delay buffers ahead of the gate, and only
# coarsely: on the second pass one ingress skid row came out 78 ps after the
# mean at SS on the routed layout (run signoff_pass2). For each clock gate
# whose latest register lies more than ECO_GATE_LATE_PS after the tile's mean
# at the slow corner, we take buffers out of the chain ahead of the gate, as
# many as bring that register back to ECO_GATE_TARGET_PS after the mean. The
# registers of such a branch then capture earlier, which only helps hold into
# them; the hold repair that follows sees the paths out of them.

namespace eval ::tile_eco {
  # ps at the slow corner of a register clock pin, or of any pin on the tree
  proc arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow]} {
      return ""
    }
    return [expr {[dict get $found clk slow] * 1e12}]
  }

  # Register clock pins below a gate, through the tree's buffers
  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found {*}[sinks $out]
        }
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        lappend found [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    return $found
  }

  # The single-fanout buffers ahead of a pin, nearest first
  proc chain {iterm} {
    set found {}
    while 1 {
      set net [$iterm getNet]
      set loads 0
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          incr loads
        }
      }
      if {$loads != 1 || [llength [$net getBTerms]]} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      lappend found $inst
      set iterm [$inst findITerm A]
    }
    return $found
  }

  # Takes one buffer out: its load moves to its input net.
  proc bypass {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return [$in_net getName]
  }
}

set late_limit $::env(ECO_GATE_LATE_PS)
set late_target $::env(ECO_GATE_TARGET_PS)
set mean [mean_clock_arrival clk slow]
puts [format "eco_edits: mean register arrival on clk %.1f ps at the slow corner" $mean]
set ::eco_nets {}
set trimmed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set latest ""
  foreach pin [::tile_eco::sinks $gated] {
    set time [::tile_eco::arrival $pin]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  if {$latest eq "" || $latest - $mean <= $late_limit} {
    continue
  }
  set excess [expr {$latest - $mean - $late_target}]
  set removed 0
  foreach buffer [::tile_eco::chain [$gate findITerm CLK]] {
    if {$excess <= 0} {
      break
    }
    set in_time [::tile_eco::arrival [sta::find_pin [$buffer getName]/A]]
    set out_time [::tile_eco::arrival [sta::find_pin [$buffer getName]/Y]]
    if {$in_time eq "" || $out_time eq ""} {
      error "eco_edits: no clk arrival at [$buffer getName]"
    }
    set excess [expr {$excess - ($out_time - $in_time)}]
    lappend ::eco_nets [::tile_eco::bypass $buffer]
    incr removed
  }
  incr trimmed $removed
  puts [format "eco_edits: %s latest register %.1f ps after the mean, %d chain buffers taken out" \
    [$gate getName] [expr {$latest - $mean}] $removed]
}
puts "eco_edits: $trimmed clock chain buffers taken out"

# The step's timing brought to sign-off's where the flow's SDC branch and the
# session's two corners make them differ (eco_timing.tcl)
source [file join [file dirname [info script]] eco_timing.tcl]

# The ECO's slew repair may buffer the wires into the kept scan-input buffers
source [file join [file dirname [info script]] kept_buffers.tcl]
