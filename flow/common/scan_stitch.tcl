# Scan chains by location (POST_GLOBAL_PLACE_TCL)
#
# SCAN_CHAINS gives each clock port its chains as CLOCK:FIRST-LAST, indices of
# scan_in and scan_out. Chains never cross clocks, because the approved list
# has no lockup latch. Every scan flop has only QN, so the data inverts at
# each stage and the shift test must allow for it.

set block [ord::get_db_block]
set db [ord::get_db]
set band_height [expr {[$block micronsToDbu 5.4]}]
set max_length $::env(SCAN_MAX_CHAIN)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set no_end [expr {[info exists ::env(SCAN_NO_CHAIN_END)] ? $::env(SCAN_NO_CHAIN_END) : {}}]

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    set net $next
  }
  return ""
}

# Serpentine order: bands bottom to top, alternating direction
proc serpentine_key {inst band_height} {
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

proc port_term {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 911 "no port $name" }
  return $bterm
}

# Drop the constant or buffer that drives an output port in the RTL.
proc free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0} break
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# A port's buffer goes in the core beside the port's pin. Placed at the
# chain's first flop, it left the cluster's scan_in nets 82 to 157 um long
# ahead of their first cell, which gave each pin up to 27.7 fF and the tile's
# wire into it up to 334 ps of slew.
proc pin_location {block bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

proc add_buffer {block master name input output location} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} { utl::error FLW 912 "[$inst getName] has no clock port" }
  dict lappend domains $root $inst
}

foreach spec $::env(SCAN_CHAINS) {
  if {![regexp {^([^:]+):(\d+)-(\d+)$} $spec -> clock first last]} {
    utl::error FLW 913 "cannot read scan chain spec $spec"
  }
  if {![dict exists $domains $clock]} { utl::error FLW 914 "no scan flops on $clock" }
  set flops [dict get $domains $clock]
  dict unset domains $clock
  set chains [expr {$last - $first + 1}]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  if {$length > $max_length} {
    utl::error FLW 915 "$clock needs chains of $length flops, over $max_length"
  }

  set keyed {}
  foreach inst $flops { lappend keyed [list {*}[serpentine_key $inst $band_height] $inst] }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first + $chain}]
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain must not end on a synchronizer's first stage (SCAN_NO_CHAIN_END).
    set end [expr {[llength $members] - 1}]
    while {$end > 0} {
      set name [[lindex $members $end] getName]
      set matched 0
      foreach pattern $no_end { if {[string match $pattern $name]} { set matched 1 } }
      if {!$matched} break
      incr end -1
    }
    if {$end != [llength $members] - 1} {
      set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] [list [lindex $members $end]]]
    }

    set scan_in [port_term $block "scan_in\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    if {[llength [$in_net getITerms]] > 0} { utl::error FLW 916 "scan_in\[$index\] already drives logic" }
    set previous [odb::dbNet_create $block "scan_chain${index}_in"]
    add_buffer $block $buffer_master "scan_in${index}_buffer" $in_net $previous [pin_location $block $scan_in]

    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }

    set scan_out [port_term $block "scan_out\[$index\]"]
    free_output $scan_out
    set out_net [odb::dbNet_create $block "scan_out${index}_port"]
    $scan_out connect $out_net
    add_buffer $block $buffer_master "scan_out${index}_buffer" $previous $out_net [pin_location $block $scan_out]
    utl::info FLW 917 "chain $index on $clock: [llength $members] flops"
  }
}

if {[dict size $domains] > 0} {
  utl::error FLW 918 "scan flops on clocks without chains: [dict keys $domains]"
}
