# The tile's hook before global routing (PRE_GLOBAL_ROUTE_TCL): the repair
# margins of both levels, then the tile's own layer adjustments

source [file normalize $::env(TILE_DIR)/../common/global_route_pre.tcl]

# Slew repair may buffer the wires into the kept scan-input buffers
source [file join $::env(TILE_DIR) kept_buffers.tcl]

# Layer adjustments (GRT_LAYER_ADJUSTMENTS, pairs of layer and fraction),
# over the platform's flat 25% that the floorplan set. The tile places
# without routability rounds, so the placer does not read them.
set adjustments [string trim $::env(GRT_LAYER_ADJUSTMENTS)]
if { $adjustments eq "" || [llength $adjustments] % 2 != 0 } {
  error "global_route_pre: GRT_LAYER_ADJUSTMENTS wants pairs of layer and fraction, got '$adjustments'"
}
foreach { layer fraction } $adjustments {
  if { ![string is double -strict $fraction] || $fraction < 0 || $fraction >= 1 } {
    error "global_route_pre: adjustment '$fraction' of $layer is no fraction"
  }
  if { [[ord::get_db_tech] findLayer $layer] eq "NULL" } {
    error "global_route_pre: no layer $layer"
  }
  set_global_routing_layer_adjustment $layer $fraction
  puts "global_route_pre: $layer adjusted by $fraction"
}
