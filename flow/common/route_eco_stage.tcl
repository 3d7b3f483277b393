# Routing ECO as a stage of its own, on the routed database (make run RUN_SCRIPT=...)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(ROUTE_ECO_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
