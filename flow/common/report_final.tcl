# Timing of a routed database with its extracted parasitics (make run RUN_SCRIPT=..., REPORT_ODB, REPORT_SDC and REPORT_SPEF set)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Worst paths at the slow corner, hold at the fast one
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -format full_clock_expanded -digits 1
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count 20 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
