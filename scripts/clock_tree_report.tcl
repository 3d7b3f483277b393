# Clock network of one level in one mode at one corner, as a table for clock_tree_report.py (sta)

foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
set_cmd_units -time ps -capacitance fF
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# sta passes no rising edge through an ICG whose test enable is held at 1
# (shift mode), which leaves its registers without a clock. We hold SE at 0
# on every gate instead. The rising CLK to GCLK arc has no condition, so the
# latency is that of the open gate.
set gates [get_cells -hierarchical * -filter "ref_name=~ICG*"]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name==SE"]
}

# The tree is read without the SDC's OCV derates, so that its latency
# describes the tree itself and the two levels compare directly.
unset_timing_derate

# Arrival queries before a full timing update crash this sta build.
sta::find_timing_cmd 1

# Sinks: registers, SRAMs and partitions
set sinks [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
}

# Every pin of the clock network
set table [open $::env(CLOCK_TABLE) w]
puts $table [join {clocks pin cell kind latency_ps slew_ps} "\t"]
set rows 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[dict exists $sinks $name] ? "sink" : "tree"}]
  puts $table [join [list [join $clocks " "] $name $cell $kind \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]] "\t"]
  incr rows
}
close $table
puts "clock table: $rows pins, [dict size $sinks] sinks"
