# cgra_tile flow targets, run from the repository root (make -f flow/tile.mk TARGET, or included)

ifndef CLUSTER_WORK
include $(dir $(lastword $(MAKEFILE_LIST)))cluster.mk
endif

TILE_WORK = build/flow/cgra_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/cgra_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/asap7/cgra_tile/base
TILE_LOGS = $(TILE_WORK)/logs/asap7/cgra_tile/base
TILE_MACROS = fakeram7_2048x39 fakeram_256x128 cgra_cluster

# Cluster views, the cluster run's own abstract or an early one made in the
# tile's work area (flow/cgra_tile/cluster_views.sh)
TILE_CLUSTER_WORK = $(TILE_WORK)/cluster_views
TILE_CLUSTER_VIEWS = $(TILE_CLUSTER_WORK)/results/asap7/cgra_cluster/base

# Synthesis maps to LVT and RVT only, as for the cluster.
TILE_ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/cgra_tile/config.mk \
	WORK_HOME=$(CURDIR)/$(TILE_WORK) \
	CLUSTER_VIEWS=$(CURDIR)/$(TILE_CLUSTER_VIEWS) \
	NUM_CORES=$(FLOW_THREADS)
TILE_ORFS = $(TILE_ORFS_BASE) DONT_USE_CELLS="$(shell cat $(CELLS_DIR)/dont_use.txt)"
TILE_ORFS_SYNTH = $(TILE_ORFS_BASE) DONT_USE_CELLS="$(shell cat $(CELLS_DIR)/dont_use.txt) *_ASAP7_75t_SL"

TILE_EARLY_INPUT = $(TILE_RESULTS)/1_2_yosys.v
TILE_PLACED_ODB = $(TILE_RESULTS)/3_place.odb

.PHONY: tile-cluster-views tile-synth tile-floorplan tile-place tile-check tile-floorplan-test \
	tile-early tile-audit tile-image tile-report tile-clean tile-cts tile-grt tile-final tile-final-audit tile-final-report tile-signoff

tile-cluster-views: cluster-place
	FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) \
	  flow/cgra_tile/cluster_views.sh $(CLUSTER_RESULTS) $(TILE_CLUSTER_WORK)

# ORFS does not see the dont-use list as an input, so a new list restarts the
# flow from synthesis.
$(TILE_WORK)/cells.stamp: $(CELLS_DIR)/dont_use.txt
	$(TILE_ORFS) clean_all
	mkdir -p $(TILE_WORK) && touch $@

# The cluster comes in through its Liberty view, so synthesis needs the views.
tile-synth: $(TILE_WORK)/cells.stamp tile-cluster-views
	$(TILE_ORFS_SYNTH) $(CURDIR)/$(TILE_RESULTS)/1_2_yosys.v
	python3 flow/common/cell_counts.py $(TILE_REPORTS)/synth_stat.txt

tile-floorplan: tile-synth
	$(TILE_ORFS_SYNTH) synth
	$(TILE_ORFS) floorplan

# The flow's make does not see the detail-placement hooks as inputs, so a
# change in them removes that stage's result, and every later stage follows.
tile-place: tile-floorplan
	python3 flow/common/stage_inputs.py $(TILE_WORK)/detail_place_inputs.sha $(TILE_RESULTS)/3_5_place_dp.odb \
	  --file flow/cgra_tile/detail_place_pre.tcl --file flow/cgra_tile/detail_place_post.tcl \
	  --file flow/common/connect_supplies.tcl
	$(TILE_ORFS) place
	$(MAKE) -f flow/tile.mk tile-check

# Placed timing in both modes, as sign-off reads their SDC
tile-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cgra_tile/report_place.tcl RUN_LOG_NAME_STEM=report_place_func \
	  TILE_SDC=$(CURDIR)/constraints/cgra_tile.sdc TILE_MODE=func
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cgra_tile/report_place.tcl RUN_LOG_NAME_STEM=report_place_shift \
	  TILE_SDC=$(CURDIR)/constraints/cgra_tile_shift.sdc TILE_MODE=shift

tile-check:
	python3 scripts/check_floorplan.py --level cgra_tile --odb $(TILE_PLACED_ODB)

# The check must reject the settings kept as a bad input.
tile-floorplan-test:
	@if python3 scripts/check_floorplan.py --level cgra_tile --odb $(TILE_PLACED_ODB) \
	    --config tests/cases/floorplan/cgra_tile_bad.mk; then \
	  echo "tile-floorplan-test: the check passed a bad floorplan"; exit 1; \
	else echo "tile-floorplan-test: bad floorplan rejected"; fi

tile-audit: $(CELLS_DIR)/approved.txt
	python3 scripts/audit_cells.py $(TILE_RESULTS)/1_2_yosys.v $(addprefix --macro ,$(TILE_MACROS))

tile-early:
	signoff run signoff/cgra_tile.toml --early $(if $(wildcard $(TILE_PLACED_ODB)),$(TILE_PLACED_ODB),$(TILE_EARLY_INPUT)) \
	  -j $(FLOW_THREADS) --out build/signoff_early/cgra_tile

# Clock tree, routing and GDS
# The tile is built on the routed cluster's views, which cluster-views writes.
TILE_FINAL_ODB = $(TILE_RESULTS)/6_final.odb

# The flow's make sees only the placed database as the tree step's input, so
# a change in the tree hooks or their settings removes its result.
tile-cts: tile-place
	python3 flow/common/stage_inputs.py $(TILE_WORK)/cts_inputs.sha $(TILE_RESULTS)/4_1_cts.odb \
	  --file flow/common/cts_pre.tcl --file flow/common/cts_post.tcl --file flow/common/cts_far_sinks.tcl \
	  --file flow/cgra_tile/cts_balance.tcl --setting "$$(grep -E '^export (CTS_|PRE_CTS|POST_CTS|SKIP_CTS)' flow/common.mk flow/cgra_tile/config.mk)"
	$(TILE_ORFS) cts

# The flow's make sees only the clock tree's result as the input of global
# routing, so a change in the tile's routing hooks or their settings removes
# its result.
tile-grt: tile-cts
	python3 flow/common/stage_inputs.py $(TILE_WORK)/grt_inputs.sha $(TILE_RESULTS)/5_1_grt.odb \
	  --file flow/common/global_route_pre.tcl --file flow/cgra_tile/global_route_pre.tcl \
	  --file flow/cgra_tile/global_route_post.tcl --file flow/cgra_tile/kept_buffers.tcl --setting "$$(grep -E '^export (GRT_|PRE_GLOBAL_ROUTE|POST_GLOBAL_ROUTE)' flow/common.mk flow/cgra_tile/config.mk)"
	$(TILE_ORFS) grt

# The routing ECO runs inside the fill step (PRE_FILLCELL_TCL), which the
# flow's make reruns only when its result is gone, so a change in its hooks
# or in the ECO_ settings removes that result. (The settings were read from a
# variable that flow/common.mk sets only inside the flow's own make, and so
# counted as empty up to the fifth pass.) The KLayout technology
# file is written against the results folder's real path, as at the cluster
# (flow/cluster.mk).
tile-final: tile-grt
	python3 flow/common/stage_inputs.py $(TILE_WORK)/eco_inputs.sha $(TILE_RESULTS)/5_3_fillcell.odb \
	  --file flow/common/route_eco.tcl --file flow/cgra_tile/eco_edits.tcl --file flow/cgra_tile/eco_timing.tcl --file flow/cgra_tile/kept_buffers.tcl \
	  --file flow/cgra_tile/fill_pre.tcl --file flow/cgra_tile/hold_trim.tcl \
	  --setting "$$(grep -E '^export ECO_' flow/common.mk flow/cgra_tile/config.mk)"
	$(TILE_ORFS) $(CURDIR)/$(TILE_OBJECTS)/klayout_tech.lef
	$(TILE_ORFS) do-klayout RESULTS_DIR=$(realpath $(TILE_RESULTS))
	flow/common/finish.sh $(TILE_RESULTS) $(TILE_ORFS) NUM_CORES=$(ROUTE_THREADS) finish

tile-final-report:
	REPORT_ODB=$(CURDIR)/$(TILE_FINAL_ODB) REPORT_SDC=$(CURDIR)/$(TILE_RESULTS)/6_final.sdc \
	REPORT_SPEF=$(CURDIR)/$(TILE_RESULTS)/6_final.spef \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_final.tcl RUN_LOG_NAME_STEM=report_final

tile-final-audit: $(CELLS_DIR)/approved.txt
	python3 scripts/audit_cells.py $(TILE_RESULTS)/6_final.v $(addprefix --macro ,$(TILE_MACROS))

tile-signoff:
	signoff run signoff/cgra_tile.toml -j $(FLOW_THREADS) $(SIGNOFF_RECORD) --out build/signoff/cgra_tile

# Layout picture of the placed tile
TILE_OBJECTS = $(TILE_WORK)/objects/asap7/cgra_tile/base
tile-image:
	$(TILE_ORFS) 3_place.odb.def do-klayout_tech
	$(TILE_ORFS) do-klayout RESULTS_DIR=$(realpath $(TILE_RESULTS))
	QT_QPA_PLATFORM=offscreen klayout -zz -rd in_def=$(TILE_RESULTS)/3_place.odb.def \
	  -rd tech=$(TILE_OBJECTS)/klayout.lyt -rd out=$(TILE_REPORTS)/3_place.png -r flow/cgra_tile/image.py

# Any ORFS target on the tile, for example tile-flow-clean_floorplan
tile-flow-%:
	$(TILE_ORFS) $*

tile-clean:
	rm -rf $(TILE_WORK)
