# cgra_tile top level

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export TILE_DIR := $(PROJECT_DIR)/flow/cgra_tile

export DESIGN_NAME = cgra_tile
export DESIGN_NICKNAME = cgra_tile
export SDC_FILE = $(PROJECT_DIR)/constraints/cgra_tile.sdc

# The hardened cluster comes in as its abstract and Liberty views (tile.mk
# points CLUSTER_VIEWS at them), so its own RTL stays out of the synthesis.
export CLUSTER_VIEWS ?= $(PROJECT_DIR)/build/flow/cgra_cluster/results/asap7/cgra_cluster/base
export VERILOG_FILES := $(shell python3 $(TILE_DIR)/tile_sources.py)

# SRAMs and the cluster
SRAM_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_2048x39.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_2048x39.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef \
  $(CLUSTER_VIEWS)/cgra_cluster.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(CLUSTER_VIEWS)/cgra_cluster_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CLUSTER_VIEWS)/cgra_cluster_fast.lib
# The cluster's own layout goes into the tile's GDS.
CLUSTER_GDS ?= $(PROJECT_DIR)/build/flow/cgra_cluster/results/asap7/cgra_cluster/base/6_final.gds
export ADDITIONAL_GDS = $(CLUSTER_GDS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TILE_DIR)/macro_place.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export TILE_UTILIZATION = 0.52
export CLUSTER_CHANNEL_UM = 12
export SPINE_MIN_CHANNEL_UM = 12
export TILE_CORE_MARGIN_UM = 0.54
export SPINE_BOUNDARY_STRIP_UM = 7
export SPINE_NORTH_BAND_UM = 16
# The gap between the header SRAM columns is only for the east column's pin
# escape. At twice the row halo no row is left in it, so the grid has no
# stranded rails there.
export HEADER_COLUMN_GAP_UM = 2
export TILE_PIN_LAYER = M5
export TILE_PIN_LENGTH_UM = 0.24
export TILE_BUMP_PITCH_UM = 40
export TILE_BUMP_ORIGIN_UM = 20
export MAX_ROUTING_LAYER = M7
# The strips between the clusters and the SRAM columns hold the cluster port
# flops, so the rows stop 1 um short of a macro in x, not 2.
export MACRO_ROWS_HALO_X = 1
export TAP_DISTANCE = 25
export TAP_REACH = 25

# Placement
export PLACE_DENSITY = 0.60
# Global placement's routability rounds never reached their target on this
# tile (14 to 28 rounds, cells inflated up to 54%), while global routing of
# the placed tile had no overflow on every pass (M3 at 38.7 to 40.6%). After
# the full inflation one run diverged with GPL-0305 (record
# tile_views_trials), so the tile places without those rounds.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TILE_DIR)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(TILE_DIR)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/detail_place_post.tcl
export TILE_CONNECT_SUPPLIES_TCL = $(COMMON_DIR)/connect_supplies.tcl
export SCAN_ENABLE_FANOUT = 16
export SCAN_ENABLE_LEAF_BUFFER = BUFx4f_ASAP7_75t_R
export SCAN_ENABLE_BRANCH_BUFFER = BUFx12f_ASAP7_75t_R

# Scan chains of the tile's own, six on clk and one on apb_clk. The
# clusters' chains pass straight through to the pins.
export SCAN_CHAINS = clk:0-5 apb_clk:6-6
export SCAN_MAX_CHAIN = 1600
export SCAN_KEEP_MASTERS = DFFASRHQNx1
# The flops after each reset synchronizer sample its asynchronously asserted
# output, so they count as first stages too.
export SCAN_NO_CHAIN_END = *_sync*stage1* *stage1_n*

# Clock tree
# The tile's registers are balanced to the clusters' boundary registers,
# which the cluster's views run measured (cts_balance.tcl).
export CTS_BALANCE_TCL = $(TILE_DIR)/cts_balance.tcl
# A register more than 40 um from its leaf buffer moves to the nearest leaf
# net of its tree (cts_far_sinks.tcl). The tree step of the fourth pass left
# four such registers (41.6 to 96.9 um), each with a leaf buffer of the same
# tree within 6.2 um; the farthest read 123.66 ps of clock slew at TT in
# sign-off, against 60 ps. The rest of the tile's registers lie within
# 40 um of their leaf buffer.
export CTS_FAR_SINKS_TCL = $(COMMON_DIR)/cts_far_sinks.tcl
export CTS_SINK_MAX_UM = 40

# Global route
# On the third pass the repair after global routing held the dispatch bus to
# 288 ps, 10% under the cells' 320 ps, and the routed layout read up to
# 331.5 ps on those nets, where the repair on the routed database resized the
# drivers and inserted no buffer. The tile keeps a quarter of each limit in
# hand at global route, while buffers can still be placed.
export GRT_SLEW_MARGIN = 25
# Horizontal routing over the header SRAMs has M6 alone, since the SRAMs
# block M1 to M4, and the east column's pins cross the west column there.
# With the platform's 25% on M6 (32% with the straps), placed without
# routability rounds, global routing needed 22 rounds to clear its overflow
# over the lower header row, and the rerouted clock nets there took up to
# 133 ps of wire, so that hold at the header SRAMs and egress registers read
# 174 ps short. With 10% on M6 the overflow cleared in 9 rounds and those
# paths met hold (run tile_grt_pass4_trials).
export GRT_LAYER_ADJUSTMENTS = M6 0.10
export PRE_GLOBAL_ROUTE_TCL = $(TILE_DIR)/global_route_pre.tcl
# Slew is repaired once more on the final global routes, after the hold
# buffers' incremental routing (global_route_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(TILE_DIR)/global_route_post.tcl
export GRT_SLEW_ROUNDS = 3

# Final report
export PRE_FINAL_REPORT_TCL = $(TILE_DIR)/final_report_pre.tcl

# Routing ECO (route_eco.tcl): clock gates whose latest register lies more
# than 40 ps after the mean at SS, against the 58.8 ps of the port-register
# limit, lose delay buffers ahead of the gate until it lies 15 ps after.
export ECO_EDITS_TCL = $(TILE_DIR)/eco_edits.tcl
export ECO_GATE_LATE_PS = 40
export ECO_GATE_TARGET_PS = 15
# The step then times the clusters' scan outputs from the register
# nearest the slow corner's mean, with 15 ps more than their budget, and on
# each of those that misses it splits every wire of its buffer chain whose
# driver lies more than 120 um from its load (eco_timing.tcl).
export ECO_SCAN_OUT_MARGIN_PS = 15
export ECO_SCAN_OUT_SPLIT_UM = 120
# One round at the tile. In signoff_pass9 the second round's setup repair
# stopped with RSZ-0074 (no global route to 33 of the 34 pins of
# u_egress/net7492, a net that the first round had not touched), after the
# first round had left no router marker, hold +0.49 ps and the scan input
# paths that the step times tighter than sign-off (u_cluster2/scan_in[2] at
# -21.4 ps). Sign-off and our flat timing judge the one round's result.
export ECO_ROUNDS = 1
# After that round, the hold buffers on the worst path of each endpoint
# with less than 10 ps of setup slack on the extracted layout go to the
# smallest hold cell that keeps ECO_HOLD_MARGIN of hold (hold_trim.tcl, run
# from fill_pre.tcl). In signoff_pass9 sign-off read setup 10.3 ps short on
# u_egress/m_axis_tdata[215] behind an HB4xp67 with 43 ps of hold in hand;
# this step's timing read the same endpoint 2.4 ps less short, so the limit
# takes in endpoints that pass here by a few ps.
export PRE_FILLCELL_TCL = $(TILE_DIR)/fill_pre.tcl
export ECO_TRIM_SETUP_PS = 10
