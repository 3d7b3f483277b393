# Channel edges after legalization and its improvement (POST_DETAIL_PLACE_TCL)

# improve_placement can move a cell back across the spine's edge, so the
# channels are cleared again here, then the new cells get their supplies.
source $::env(TILE_DIR)/detail_place_pre.tcl
source $::env(TILE_CONNECT_SUPPLIES_TCL)
