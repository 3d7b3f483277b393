# Flat timing of the tile and its cluster copies in one mode at one corner, for flat_timing.py (sta)

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set_cmd_units -time ps -capacitance fF

# Every copy linked to the cluster netlist, every cell to a Liberty cell
set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    error "flat timing: $instance is not linked to the netlist of $::env(FLAT_PARTITION)"
  }
}
set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set unlinked 0
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq ""} {
    incr unlinked
  }
}
puts "flat design: [llength $leaves] cells, $unlinked without Liberty"

# The top's SPEF is read before the copies'. In the other order sta keeps
# only one side of each net that crosses a cluster edge, and a tile wire into
# a cluster lost its 70 ps.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Port budgets count from the built tree's mean arrival, which the SDC
# measures as it is read, so the parasitics come first.
#
# That mean is the one of the level's own registers: sign-off of the tile
# reads each cluster as a block and leaves its registers out. On the flat
# netlist the SDC's helper (sdc.tcl of signoff) would count every register
# of the four copies too, and took a register inside a cluster, 50 ps before
# the tile's mean at FF, as the reference of every port budget (run
# signoff_pass3). So whenever the SDC reads the helper, the helper's list of
# register latencies is narrowed to registers outside the copies.
proc flat_outside_copies {name} {
  foreach instance $::env(FLAT_INSTANCES) {
    if {[string match "$instance/*" $name]} {
      return 0
    }
  }
  return 1
}
proc flat_narrow_helper {} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    error "flat timing: the SDC's helper has no ::clock_arrival::latencies"
  }
  catch {rename ::clock_arrival::all_latencies ""}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set own {}
    set left 0
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[flat_outside_copies [sta::get_full_name $pin]]} {
          dict set own $clock $pin $corners
        } else {
          incr left
        }
      }
    }
    if {$left == 0} {
      error "flat timing: no register of $::env(FLAT_INSTANCES) among the clock pins"
    }
    return $own
  }
  set ::flat_helper_narrowed 1
}
rename source flat_source
proc source {args} {
  set result [uplevel 1 [list flat_source {*}$args]]
  if {[string match */signoff/sdc.tcl [lindex $args end]]} {
    flat_narrow_helper
  }
  return $result
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# An SDC without the helper sets no budget against the mean.
if {[info exists ::flat_helper_narrowed]} {
  puts "port budgets from the mean of the registers outside $::env(FLAT_INSTANCES)"
} else {
  puts "port budgets: the SDC does not read the helper"
}
set_propagated_clock [all_clocks]

# Parasitics on every driver that has a load
report_parasitic_annotation -report_unannotated > $::env(FLAT_ANNOTATION)
set handle [open $::env(FLAT_ANNOTATION)]
set section ""
set unannotated 0
set partial 0
while {[gets $handle line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {$section eq "partial" && [regexp {^ \S} $line]} {
    incr partial
  } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> driver]} {
    # A driver is a pin or a port, whose net carries the port's name. An
    # unconnected pin (a dummy clock load) gives the net NULL.
    set pin [get_pins -quiet $driver]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  }
}
close $handle
puts "annotation: $unannotated unannotated drivers with loads, $partial partially annotated"

# Arrival queries before a full timing update crash this sta build.
sta::find_timing_cmd 1

# Registers that no clock reaches, such as those behind an ICG that sta
# blocks when its test enable is held at 1
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr unclocked
  }
}
puts "clocks: $unclocked register clock pins without a clock"

# Totals
set check $::env(FLAT_CHECK)
puts "totals: wns [sta::worst_slack -$check] tns [sta::total_negative_slack -$check]"

# Worst paths
set paths $::env(FLAT_PATHS)
report_checks -path_delay $check -group_path_count 3 -fields {slew cap input_pin} -format full_clock_expanded > $paths
report_checks -path_delay $check -group_path_count 30 -endpoint_path_count 1 -format end >> $paths

# Boundary paths, tile register to cluster register and back
set top_cells [dict create]
foreach cell [get_cells *] {
  dict set top_cells [get_full_name $cell] 1
}
set tile_registers {}
set cluster_registers [dict create]
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  if {[dict exists $top_cells $name]} {
    lappend tile_registers $register
  } else {
    dict lappend cluster_registers [lindex [split $name /] 0] $register
  }
}
foreach instance $instances {
  if {![dict exists $cluster_registers $instance]} {
    error "flat timing: no registers found in $instance"
  }
  set inside [dict get $cluster_registers $instance]
  foreach {direction from to} [list into $tile_registers $inside out $inside $tile_registers] {
    set ends [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "boundary: $instance $direction none"
      continue
    }
    set failing 0
    foreach end $ends {
      if {[get_property $end slack] < 0} {
        incr failing
      }
    }
    set worst [lindex $ends 0]
    puts "boundary: $instance $direction [get_property $worst slack] [llength $ends] $failing\
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
    report_checks -from $from -to $to -path_delay $check -group_path_count 1 \
      -fields {slew cap input_pin} -format full_clock_expanded >> $paths
  }
}
puts "flat timing: done"
