# cgra_cluster partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
CLUSTER_DIR := $(PROJECT_DIR)/flow/cgra_cluster

export DESIGN_NAME = cgra_cluster
export DESIGN_NICKNAME = cgra_cluster
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/cgra_cluster.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/cgra_cluster.sdc

# SRAM
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# floorplan.tcl sizes the core from the synthesized cells, their scan growth,
# the SRAMs and the taps at 54% utilization. The plan drew the cluster a
# little taller than wide, but the tile must come out near 1.3 to 1 with an
# SRAM-bound spine of about 82 um between the columns. At about 16,000 um2 a
# cluster of 0.96 (height over width) gives that.
export PRE_FLOORPLAN_TCL = $(CLUSTER_DIR)/floorplan.tcl
export CLUSTER_UTILIZATION = 0.54
export CLUSTER_ASPECT = 0.96
export CLUSTER_CORE_MARGIN_UM = 0.54
# Pins are placed with the floorplan through FOOTPRINT_TCL, which also keeps
# the flow's own pin placer from moving them.
export FOOTPRINT_TCL = $(CLUSTER_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_DIR)/macros.tcl
export SRAM_CHANNEL = 12
export PDN_TCL = $(CLUSTER_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6
export TAP_DISTANCE = 25
# 5 um inside the 30 um rule
export TAP_REACH = 25

# Placement
export PLACE_DENSITY = 0.62

# Scan
export SCAN_CHAINS = clk:0-5

# Routing ECO (route_eco.tcl): the MAJIxp5 and NAND5xp2 pairs that left M1
# markers are parted, and the net of the pin that stopped the router in
# earlier runs (DRT-1231) is routed again (eco_edits.tcl).
export ECO_EDITS_TCL = $(CLUSTER_DIR)/eco_edits.tcl
