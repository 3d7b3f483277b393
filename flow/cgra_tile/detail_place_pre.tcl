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

# Scan inputs of the south clusters
# The scan ports are on the north edge and the clusters' scan pins 18 um
# above their south edge, so each of these wires runs about 245 um down the
# spine, over the header SRAMs and the flow table. Placement buffers them
# near the gap between the cluster rows, but the setup repair after the
# clock tree took three of those buffers out again, and the buffers that
# repair put back stood by the ports, since it cannot keep one over the
# SRAMs. At global route the wires then reached the cluster pins at up to
# 433 ps of slew, against 250 ps in the cluster's views (run signoff_pass4).
# So the buffer that drives each of these pins from the gap or south of it
# is sized to the spine buffer and marked dont-touch, and a pin driven from
# beyond the gap, or by a cell that is no buffer, gets a new buffer in the
# gap, beside the cluster's pin edge.
set spine_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set spine_margin [expr {round(2.5 * $dbu)}]
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cgra_cluster"} {
    lappend clusters $inst
  }
}
set row_edges {}
foreach inst $clusters {
  lappend row_edges [[$inst getBBox] yMax] [[$inst getBBox] yMin]
}
set row_edges [lsort -integer $row_edges]
set gap_ly [lindex $row_edges 3]
set gap_uy [lindex $row_edges 4]
if {[llength $clusters] != 4 || $gap_uy <= $gap_ly} {
  utl::error FLW 983 "no gap between two rows of clusters"
}

set kept 0
set added 0
set spine_kept {}
foreach inst $clusters {
  set box [$inst getBBox]
  if {[$box yMax] > $gap_ly} continue
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMin] - $spine_margin - [$spine_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $spine_margin}]
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin]} continue
    set net [$iterm getNet]
    set driver ""
    set driver_y ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        set driver_y [lindex [$other getAvgXY] 2]
      }
    }
    foreach bterm [$net getBTerms] {
      set driver_y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
    }
    if {$driver_y eq ""} {
      utl::error FLW 984 "[$inst getName]/$pin has no driver"
    }
    if {$driver ne "" && $driver_y < $gap_uy
        && [string match BUF* [[$driver getMaster] getName]]} {
      # A kept buffer marked dont-touch can no longer be sized, and at
      # global route the BUFx5 that placement had left there took 66.7 ps
      # of the 61.2 ps that the flow's margin missed by at
      # u_cluster2/scan_in[5]. It gets the spine buffer's drive first; the
      # hook runs again after legalization, when it already has it.
      if {[[$driver getMaster] getName] ne [$spine_buffer getName]} {
        $driver swapMaster $spine_buffer
      }
      lappend spine_kept $driver
      incr kept
      continue
    }
    set name "spine_[$inst getName]_[regsub -all {[][]} $pin _]"
    set buffer [odb::dbInst_create $block $spine_buffer $name]
    set new_net [odb::dbNet_create $block ${name}net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    $buffer setLocation $x [expr {($gap_ly + $gap_uy) / 2 - [$spine_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend spine_kept $buffer
    incr added
  }
}
# A new or resized cell has no supply pins on the grid's nets yet, and
# global_connect leaves a dont-touch cell alone: on the fourth pass the 12
# kept buffers, sized and then marked, reached sign-off with their VDD and
# VSS pins on no net. So the supplies are tied before the mark, and checked.
global_connect
foreach inst $spine_kept {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      utl::error FLW 988 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
  $inst setDoNotTouch 1
}
utl::info FLW 985 "south clusters' scan inputs: $kept buffers kept and sized, $added added in the gap between the rows"
