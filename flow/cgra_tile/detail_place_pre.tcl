# Channel edges before legalization (PRE_DETAIL_PLACE_TCL)
#
# The rows run on from the spine through the plain channels, and their soft
# blockage does not stop global placement or legalization from leaving a
# cell across the spine's edge. We move every logic cell that reaches into a
# channel back onto the spine side and legalize, up to four times, each time
# a little deeper into the spine, where the edge is crowded. Buffers may stay.

set block [ord::get_db_block]
set core_lx [[$block getCoreArea] xMin]
set dbu [$block getDefUnits]

proc channel_cells {block} {
  set found {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst isFixed] || [[$inst getMaster] isBlock] || [regexp {^(BUF|INV|HB|CKINV)} $master]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      lappend found [list $inst $box]
    }
  }
  return $found
}

for {set round 0} {$round < 4} {incr round} {
  set cells [channel_cells $block]
  utl::info FLW 981 "round $round: [llength $cells] logic cells in the channels"
  if {[llength $cells] == 0} break
  set depth [expr {$round * 2 * $dbu}]
  foreach entry $cells {
    lassign $entry inst box
    lassign [$inst getLocation] x y
    set width [[$inst getBBox] getDX]
    set x [expr {[$box xMin] > $core_lx ? [$box xMin] - $width - $depth : [$box xMax] + $depth}]
    $inst setLocation $x $y
  }
  detailed_placement
}
if {[llength [channel_cells $block]] > 0} {
  utl::error FLW 982 "logic cells stay in the channels after four rounds"
}
