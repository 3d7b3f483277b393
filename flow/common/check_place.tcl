# Placement checks for CI (make run RUN_SCRIPT=..., with the CHECK_ variables set)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Constraints that match nothing
# The committed SDC is read again with every query wrapped. Each pattern is
# tried alone, since a list that matches in part only warns.
proc check_query {command arguments} {
  set flags {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects}} {
      lappend flags $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $flags} return
  if {![llength $patterns]} { set patterns [list {}] }
  foreach pattern $patterns {
    set query [concat [list ::check_original_$command] $flags [expr {$pattern eq {} ? {} : [list $pattern]}]]
    if {![llength [{*}$query -quiet]]} { fail "SDC: $command [concat $flags $pattern] matches nothing" }
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command ::check_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    check_query COMMAND $args
    return [::check_original_COMMAND {*}$args]
  }]
}
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![llength $::env(CHECK_LOGS)]} { fail "no flow logs to scan" }
foreach log $::env(CHECK_LOGS) {
  set handle [open $log]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {STA-\d+\].*'[^']+' not found} $line]} { fail "[file tail $log]:$number: $line" }
  }
  close $handle
}

# Unconstrained endpoints, unclocked registers, missing delays, loops
estimate_parasitics -placement
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $error 1 end]
  fail "timing: [lindex $error 0] [lrange $objects 0 4][expr {[llength $objects] > 5 ? { ...} : {}}]"
}

# Macros
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ni $::env(CHECK_MACROS)} { fail "macro $name: unexpected master" }
  if {![$inst isFixed]} { fail "macro $name: status [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni $::env(CHECK_ORIENTATIONS)} { fail "macro $name: orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro $name: off the manufacturing grid" }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 5} { fail "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net" }
      incr unconnected
    }
  }
}
if {$unconnected > 5} { fail "supply: [expr {$unconnected - 5}] more supply pins unconnected" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getBTerms]]} { fail "supply: [$net getName] has no block pin" }
  if {![check_power_grid -net [$net getName] -floorplanning]} { fail "supply: [$net getName] grid is not connected" }
}

# Pins on their edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  switch $::env(CHECK_PIN_SIDE) {
    east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$on_edge} { fail "pin [$bterm getName] is not on the $::env(CHECK_PIN_SIDE) edge" }
}

# Threshold voltage mix, without taps
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} continue
  dict incr flavours $flavour
  incr cells
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt_share]
if {$slvt_share > 25.0} { fail [format "SLVT is %.1f%% of the cells, over 25%%" $slvt_share] }

# Scan chains, followed from each scan_in through SI and QN
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} { fail "scan: [$inst getName] has no SI" }
}
# The SI pin or scan_out port that a chain net reaches, directly or through
# the buffers that repair puts on a long port net
proc chain_next {net depth} {
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { return [list port [$port getName]] }
  }
  set buffers {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    switch [[$load getMTerm] getName] {
      SI { return [list flop $inst] }
      A { if {[string match BUF* [[$inst getMaster] getName]]} { lappend buffers [[$inst findITerm Y] getNet] } }
    }
  }
  if {$depth < 12} {
    foreach output $buffers {
      if {$output eq "NULL"} continue
      set found [chain_next $output [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set reached ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set found [chain_next $net 0]
    if {$found eq ""} break
    lassign $found kind item
    if {$kind eq "port"} {
      set reached $item
      break
    }
    incr length
    set net [[$item findITerm QN] getNet]
  }
  incr chained $length
  if {$reached ne "scan_out\[$index\]"} { fail "scan: chain $index does not reach scan_out\[$index\]" }
  if {$length > $::env(SCAN_MAX_CHAIN)} { fail "scan: chain $index holds $length flops, over $::env(SCAN_MAX_CHAIN)" }
  puts "scan chain $index: $length flops"
}
if {$chained != $scan_flops} { fail "scan: $chained of $scan_flops scan flops are on chains" }

# Netlist for the cell audit
write_verilog $::env(CHECK_NETLIST)

set report [open $::env(CHECK_REPORT) w]
puts $report [expr {[llength $failures] ? [join $failures \n] : "all checks passed"}]
close $report
if {[llength $failures]} {
  utl::error FLW 951 "[llength $failures] placement checks failed"
}
puts "placement checks passed"
