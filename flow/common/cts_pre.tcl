# Clock tree setup (PRE_CTS_TCL)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, at about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives SRAMs a macro tree of their own, which clocks them
# well ahead of the registers that feed and read them. Their clock pins are
# taken off the net here and hung on the register tree once it is built
# (cts_post.tcl). The flops on the same net, clock gates aside, are kept as
# candidates.
set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::sram_clock_peers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [$inst getName] [$net getName]
  $iterm disconnect
}

foreach {name net_name} $::sram_clock_pins {
  if {[dict exists $::sram_clock_peers $net_name]} {
    continue
  }
  set peers {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend peers [$inst getName]
    }
  }
  if {[llength $peers] == 0} {
    error "no register shares the SRAM clock net $net_name"
  }
  dict set ::sram_clock_peers $net_name $peers
}
puts "cts_pre: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the tree"
