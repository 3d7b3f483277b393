# Cluster abstract and timing view at one corner (VIEW_CORNER)

# The block's SDC puts a driving cell on every input. On the clock port it
# adds about 25 ps to every arc, which reads hold at the tile that much better
# than flat timing does, and set_drive does not take a driving cell away. The
# views are written from a copy of the SDC without those lines.
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set kept {}
set dropped 0
foreach line $sdc_lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "views: no set_driving_cell in 6_final.sdc"
}
set sdc_out [open $::env(RESULTS_DIR)/6_final_views.sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The tile gives the clock its own source latency and an ideal edge at the
# pin. The setup and hold arcs of the view are single values, so they hold
# only for the input slew they were found at. Setup is found at the slew
# that the view then allows at each data input (view_limits.py), and hold at
# an ideal edge, the worst case for each.
set_clock_latency -source 0 [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set_input_transition 0 [get_ports clk]
set_input_transition -max $::env(VIEW_INPUT_SLEW_PS) $data_inputs
set_input_transition -min 0 $data_inputs

set corner $::env(VIEW_CORNER)
write_timing_model -scene $corner $::env(RESULTS_DIR)/cgra_cluster_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/cgra_cluster.lef
}

# Clock latency of the boundary registers
# The tile's tree builder balances its own registers to the cluster's clock
# pin plus the view's max_clock_tree_path, the latest register inside. The
# tile instead delays each cluster's clock pin until its boundary registers
# (those that take a functional input or drive a functional output) sit at
# the tile's mean register arrival on average (cts_balance.tcl). We give it
# their latency here, without derates, at this view's corner.
unset_timing_derate
set functional_inputs {hdr_in_valid hdr_in_data* hdr_in_desc* hdr_out_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}
set functional_outputs {hdr_in_credit hdr_out_valid hdr_out_data* hdr_out_meta* cfg_rdata* cfg_rvalid}
# The registers behind each input and ahead of each output, through the
# buffers and gates that repair put between them and the pin
proc boundary_registers {patterns direction} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set frontier {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend frontier [$bterm getNet]
        break
      }
    }
  }
  if {[llength $frontier] == 0} {
    error "views: no port matches $patterns"
  }
  for {set depth 0} {[llength $frontier] && $depth < 12} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set output [$iterm isOutputSignal]
        if {($direction eq "in" && $output) || ($direction eq "out" && !$output)} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF|ASYNC_DFF|fakeram)} [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == ($direction eq "in") && [$other getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $registers]
}
set clock_pins [dict create]
foreach name [concat [boundary_registers $functional_inputs in] [boundary_registers $functional_outputs out]] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
}
if {[dict size $clock_pins] == 0} {
  error "views: no boundary register found"
}
set latencies {}
dict for {name pin} $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "views: no clock arrival at $name"
  }
  lappend latencies $arrival
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}]
set out [open $::env(RESULTS_DIR)/cgra_cluster_$corner.latency w]
puts $out "# Written by flow/cgra_cluster/views.tcl: clock latency of the cluster's boundary registers at the $corner corner, ps, no derates"
puts $out [format "boundary_registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" [llength $latencies] $mean \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
close $out
puts "views: [llength $latencies] boundary registers, mean clock latency [format %.1f $mean] ps at $corner"
