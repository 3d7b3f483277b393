# SRAM clock pins, port budgets and timing repair after the tree (POST_CTS_TCL)

# SRAM clock pins onto the register tree
# Each SRAM takes the leaf net of the nearest register that shared its clock
# net, so it is clocked with the flops around it.
set block [ord::get_db_block]
foreach {name net_name} $::sram_clock_pins {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach peer [dict get $::sram_clock_peers $net_name] {
    set inst [$block findInst $peer]
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  $pin connect $leaf
  puts "cts_post: $name clk on [$leaf getName] beside [$best getName], [expr {$best_distance / 1000.0}] um"
}

# Registers far from their leaf buffer move to a nearer leaf net of the
# same tree, where the level names the script (CTS_FAR_SINKS_TCL).
if {[info exists ::env(CTS_FAR_SINKS_TCL)] && $::env(CTS_FAR_SINKS_TCL) ne ""} {
  source $::env(CTS_FAR_SINKS_TCL)
}

# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# A level with hardened blocks balances its tree against them (CTS_BALANCE_TCL)
# and reads the SDC once more, since the mean register arrival moved.
if {[info exists ::env(CTS_BALANCE_TCL)] && $::env(CTS_BALANCE_TCL) ne ""} {
  source $::env(CTS_BALANCE_TCL)
  source $::env(PROJECT_SDC)
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
