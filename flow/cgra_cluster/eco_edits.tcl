# Cluster edits in the routing ECO (ECO_EDITS_TCL, sourced by route_eco.tcl)

# A MAJIxp5 that abuts a NAND5xp2 on its right left an M1 spacing marker
# that no routing iteration cleared (run signoff_pass2). Each such MAJIxp5
# gets one site of padding on its right and moves; its neighbours stay.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set majority [dict create]
foreach inst [$block getInsts] {
  if {[string match MAJIxp5_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict set majority "[expr {$x + [[$inst getMaster] getWidth]}],$y" $inst
  }
}
set padded {}
foreach inst [$block getInsts] {
  if {![string match NAND5xp2_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $majority "$x,$y"]} {
    set left [dict get $majority "$x,$y"]
    lappend padded [$left getName]
    puts "eco_edits: [$left getName] abuts [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
}
puts "eco_edits: [llength $padded] MAJIxp5 cells padded on the right"
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -right 1
  set ::eco_move [concat $::eco_move $padded]
}
