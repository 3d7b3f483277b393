# Cluster edits in the routing ECO (ECO_EDITS_TCL, sourced by route_eco.tcl)

# A MAJIxp5 that abuts a NAND5xp2 on its right left an M1 spacing marker
# that no routing iteration cleared (run signoff_pass2): the MAJIxp5's Y pin
# ends 17 nm from its right edge and the NAND5xp2's Y pin starts 9 nm from
# its left edge, and the marker lies between the two. Padding the MAJIxp5
# for the legaliser left both cells in place and the markers where they were
# (runs/route_eco_trials.rst), so the pair is parted here by moving one cell
# a site: the NAND5xp2 to the right where that site is free, else the
# MAJIxp5 to the left. A pair that can be parted neither way stops the step.
# A moved cell's nets are routed again, since its location changed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells [dict create]
set majority [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {[string match MAJIxp5_ASAP7_75t_* [[$inst getMaster] getName]]} {
    dict set majority "[$box xMax],[$box yMin]" $inst
  }
}
set core [$block getCoreArea]
proc eco_site_free {row_cells y x0 x1 core} {
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    return 0
  }
  foreach cell [dict get $row_cells $y] {
    lassign $cell left right
    if {$left < $x1 && $right > $x0} {
      return 0
    }
  }
  return 1
}
set parted 0
foreach inst [$block getInsts] {
  if {![string match NAND5xp2_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {![dict exists $majority "$x,$y"]} {
    continue
  }
  set left [dict get $majority "$x,$y"]
  lassign [$inst getLocation] ix iy
  lassign [$left getLocation] lx ly
  if {[eco_site_free $row_cells $y [$box xMax] [expr {[$box xMax] + $site_width}] $core]} {
    $inst setLocation [expr {$ix + $site_width}] $iy
    set moved $inst
  } elseif {[eco_site_free $row_cells $y [expr {[[$left getBBox] xMin] - $site_width}] [[$left getBBox] xMin] $core]} {
    $left setLocation [expr {$lx - $site_width}] $ly
    set moved $left
  } else {
    error "eco_edits: [$left getName] abuts [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um with no free site on either side"
  }
  incr parted
  puts "eco_edits: [$left getName] abutted [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um; [$moved getName] moved one site"
}
puts "eco_edits: $parted MAJIxp5 and NAND5xp2 pairs parted"

# Runs of the step stopped in the router on pins without an access point
# (DRT-1231) whose nets the repair had not touched: u_out_meta.q[9] SI in
# three runs on the RTL before commit cf16c50, and the SI pin of memory PE 2's
# u_port_data.q[61] on the layout of that commit (run signoff_pass8). A trial
# that routed such a net again from the start got past it
# (runs/route_eco_trials.rst). The step would find the pin itself after a
# stop, but each stop costs the router's first passes again. Each name is
# looked up with its brackets escaped, then plain.
foreach name {
  {u_out_meta.q\[9\]$_SDFF_PN0_}
  {g_mpe\[2\].u_pe/u_port_data.q\[61\]$_SDFF_PP0_}
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_edits: the cluster has no instance $name"
  }
  set net [[$inst findITerm SI] getNet]
  lappend ::eco_nets [$net getName]
  puts "eco_edits: net [$net getName] of [$inst getName] SI routed again"
}
