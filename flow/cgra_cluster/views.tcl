# Cluster abstract and timing view at one corner (VIEW_CORNER)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The tile gives the clock its own source latency. The driving cell of the
# clock port would add about 25 ps to every arc, which reads hold at the tile
# that much better than flat timing does.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]

set corner $::env(VIEW_CORNER)
write_timing_model -scene $corner $::env(RESULTS_DIR)/cgra_cluster_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/cgra_cluster.lef
}
