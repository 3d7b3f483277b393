# Tile hook ahead of fill (PRE_FILLCELL_TCL): the routing ECO that both
# levels run, then the tile's trim of hold buffers on setup paths
# (hold_trim.tcl), its routing, and the extracted timing after it.

source [file normalize $::env(TILE_DIR)/../common/route_eco.tcl]
source $::env(TILE_DIR)/hold_trim.tcl

set trim_swapped [::tile_trim::trim $::env(ECO_TRIM_SETUP_PS) $::env(ECO_HOLD_MARGIN)]
puts "hold_trim: [llength $trim_swapped] hold buffers swapped for smaller ones"
if {[llength $trim_swapped]} {
  ::tile_trim::route $block $trim_swapped
  eco_extract after_trim
  eco_report "after the trim, on the extracted routed layout"
}
