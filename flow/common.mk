# Flow settings shared by cgra_cluster and cgra_tile

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/common
PROJECT_DIR := $(abspath $(COMMON_DIR)/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7

# Libraries and corners
# The first flavour gives the flops, ties and clock buffers. SLVT comes last,
# since it is held to a quarter of the instances.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS comes from the approved list on make's command line, because
# the platform's config overwrites any value set here.

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Modules under 1,000 gate equivalents (register slices, clock gate wrappers)
# are flattened into their parents. Kept apart, each left a QN inverter and a
# reset gate at its boundary that ABC could not merge: 59,145 cells against
# 49,826 for the cluster.
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS = -noabc
# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS.
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Floorplan and placement
# The floorplan's repair_timing would size gates on wire-load models while the
# reset and scan enable still drive thousands of pins unbuffered, so every
# flop fails there. We strip ABC's buffers instead, and repair_design after
# global placement buffers the placed netlist.
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl

# Scan
# Each plain flop and its scan twin: the swap keeps D, CLK and QN.
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_MAX_CHAIN = 1600

# Clock tree
# Timing repair waits for POST_CTS_TCL, where the SDC is read again: the port
# budgets count from the built tree, and the scan swap dropped the exceptions
# that name flops. SDC_FILE is unset by then, so the path goes by another name.
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# A scan link between flops on one leaf has about 2 ps of hold slack at FF
# (clock to QN 29 ps, SI hold up to 10, uncertainty 8, OCV), so a larger
# margin buys a buffer on nearly every one of the 8,000 links. Shift paths
# need none, and the boundary paths carry their own margin in the SDC.
export HOLD_SLACK_MARGIN = 2
export SETUP_SLACK_MARGIN = 10

# Routing and reports
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_pre.tcl
export GRT_HOLD_SLACK_MARGIN = 4
export GRT_SLEW_MARGIN = 10
# After detailed routing, ahead of fill, slew, setup and hold are repaired on
# the extracted layout and only the touched nets are routed again
# (route_eco.tcl, with each level's ECO_EDITS_TCL). The step does not see the
# approved list by itself. A scan link on one leaf has about 2 ps of hold at
# FF, so the margin stays small; flat timing read hold inside a block up to
# 6 ps worse than the block alone, which the SDCs' extra uncertainty at the
# boundary registers covers.
export PRE_FILLCELL_TCL = $(COMMON_DIR)/route_eco.tcl
export ECO_DONT_USE = $(DONT_USE_CELLS)
export ECO_HOLD_MARGIN = 4
export ECO_SETUP_MARGIN = 0
export ECO_SLEW_MARGIN = 10
export ECO_ROUTE_ITERATIONS = 12
export ECO_CLEANUP_ROUNDS = 1
# A round that leaves a violation on the extracted layout is followed by one more.
export ECO_ROUNDS = 2
# Nets on whose pins the router stopped (DRT-1231), which the step routes
# again when flow/common/finish.sh runs it once more
export ECO_ACCESS_NETS = $(RESULTS_DIR)/5_3_eco_access_nets.txt
export SKIP_REPORT_METRICS = 1
