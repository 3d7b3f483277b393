# cgra_cluster flow targets, run from the repository root (make -f flow/cluster.mk TARGET, or included)

FLOW_HOME ?= /opt/orfs/flow

# Stages follow their inputs' content, not their dates.
KEEP_DATES := $(shell python3 flow/common/keep_dates.py && echo done)
# Global placement's result depends on the thread count, so the count is fixed
# here rather than taken from the machine or the environment. signoff takes it
# too, since it would otherwise use every core.
FLOW_THREADS := 6
# Detailed routing is most of a run and takes more threads, 14 on the
# 15-core machine; its result is fixed at a fixed count as well. The fourth
# pass routed the cluster on 8 threads in 3 h 30 min.
ROUTE_THREADS := 14
CELLS_DIR = build/cells
CLUSTER_WORK = build/flow/cgra_cluster
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/cgra_cluster/base
CLUSTER_REPORTS = $(CLUSTER_WORK)/reports/asap7/cgra_cluster/base
CLUSTER_LOGS = $(CLUSTER_WORK)/logs/asap7/cgra_cluster/base
CLUSTER_MACROS = fakeram_256x64

CLUSTER_PLACED_ODB = $(CLUSTER_RESULTS)/3_place.odb
CLUSTER_SDC = constraints/cgra_cluster.sdc

# SLVT is barred through placement, because ABC takes it wherever it can (half
# of all cells at the first synthesis). The repair steps after the clock tree
# may allow it again within a quarter of the instances, which check_place
# measures.
CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/cgra_cluster/config.mk \
	WORK_HOME=$(CURDIR)/$(CLUSTER_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(shell cat $(CELLS_DIR)/dont_use.txt) *_ASAP7_75t_SL"

.PHONY: cells cells-audit-test cluster-synth cluster-place cluster-check cluster-report cluster-early cluster-audit cluster-image \
	cluster-ci cluster-clean cluster-final-report cluster-cts cluster-grt cluster-final cluster-views cluster-final-audit cluster-signoff

# Approved list
$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt: scripts/approved_cells.py
	python3 scripts/approved_cells.py --out $(CELLS_DIR)

cells: $(CELLS_DIR)/approved.txt

# The audit must reject the netlist in tests/cases/audit, which holds a removed cell.
cells-audit-test: $(CELLS_DIR)/approved.txt
	python3 scripts/audit_cells.py --self-test --approved $(CELLS_DIR)/approved.txt

# Synthesis and placement
# ORFS does not see the dont-use list as an input, so a new list restarts the
# flow from synthesis.
$(CLUSTER_WORK)/cells.stamp: $(CELLS_DIR)/dont_use.txt
	$(CLUSTER_ORFS) clean_all
	mkdir -p $(CLUSTER_WORK) && touch $@

cluster-synth: $(CLUSTER_WORK)/cells.stamp
	$(CLUSTER_ORFS) synth
	python3 flow/common/cell_counts.py $(CLUSTER_REPORTS)/synth_stat.txt

cluster-place: cluster-synth
	$(CLUSTER_ORFS) place
	$(MAKE) -f flow/cluster.mk cluster-check

cluster-check:
	CHECK_ODB=$(CURDIR)/$(CLUSTER_PLACED_ODB) CHECK_SDC=$(CURDIR)/$(CLUSTER_SDC) \
	CHECK_LOGS="$(abspath $(wildcard $(CLUSTER_LOGS)/2_*.log $(CLUSTER_LOGS)/3_*.log))" \
	CHECK_MACROS="$(CLUSTER_MACROS)" CHECK_ORIENTATIONS="R0 MY" CHECK_PIN_SIDE=east \
	CHECK_REPORT=$(CURDIR)/$(CLUSTER_REPORTS)/place_check.rpt CHECK_NETLIST=$(CURDIR)/$(CLUSTER_RESULTS)/3_place_audit.v \
	  $(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_place
	python3 scripts/audit_cells.py $(CLUSTER_RESULTS)/3_place_audit.v $(addprefix --macro ,$(CLUSTER_MACROS))

cluster-report:
	REPORT_ODB=$(CURDIR)/$(CLUSTER_PLACED_ODB) REPORT_SDC=$(CURDIR)/$(CLUSTER_SDC) \
	  $(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=report_place

cluster-audit: $(CELLS_DIR)/approved.txt
	python3 scripts/audit_cells.py $(CLUSTER_RESULTS)/1_2_yosys.v $(addprefix --macro ,$(CLUSTER_MACROS))

cluster-early:
	signoff run signoff/cgra_cluster.toml --early $(CLUSTER_PLACED_ODB) -j $(FLOW_THREADS) --out build/signoff_early/cgra_cluster

# Placement picture, cells coloured by module
empty :=
space := $(empty) $(empty)
comma := ,
CLUSTER_IMAGE_LEFS = $(subst $(space),$(comma),$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,\
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef))
cluster-image:
	$(CLUSTER_ORFS) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/layout_png.py -rd layout=$(CLUSTER_RESULTS)/3_place.odb.def \
	  -rd lefs=$(CLUSTER_IMAGE_LEFS) -rd png=$(CLUSTER_REPORTS)/3_place_modules.png \
	  -rd groups=u_switch,g_cpe,g_mpe,u_seq,u_cfg

# Clock tree, routing and GDS
CLUSTER_FINAL_ODB = $(CLUSTER_RESULTS)/6_final.odb

cluster-cts: cluster-place
	$(CLUSTER_ORFS) cts

cluster-grt: cluster-cts
	$(CLUSTER_ORFS) grt

# The routing ECO runs inside the fill step (PRE_FILLCELL_TCL), which the
# flow's make reruns only when its result is gone.
# The flow's KLayout technology file gives each LEF's path relative to the
# results folder, and the GDS merge resolved them from that folder's real
# path: with build/ a link to a folder at another depth, the merged GDS lost
# every standard cell (run signoff_pass3). The file is therefore written
# against the real path before each merge.
CLUSTER_OBJECTS = $(CLUSTER_WORK)/objects/asap7/cgra_cluster/base
cluster-final: cluster-grt
	python3 flow/common/stage_inputs.py $(CLUSTER_WORK)/eco_inputs.sha $(CLUSTER_RESULTS)/5_3_fillcell.odb \
	  --file flow/common/route_eco.tcl --file flow/cgra_cluster/eco_edits.tcl \
	  --setting "$$(grep -E '^export ECO_' flow/common.mk flow/cgra_cluster/config.mk)"
	$(CLUSTER_ORFS) $(CURDIR)/$(CLUSTER_OBJECTS)/klayout_tech.lef
	$(CLUSTER_ORFS) do-klayout RESULTS_DIR=$(realpath $(CLUSTER_RESULTS))
	flow/common/finish.sh $(CLUSTER_RESULTS) $(CLUSTER_ORFS) NUM_CORES=$(ROUTE_THREADS) finish

cluster-final-report:
	REPORT_ODB=$(CURDIR)/$(CLUSTER_FINAL_ODB) REPORT_SDC=$(CURDIR)/$(CLUSTER_RESULTS)/6_final.sdc \
	REPORT_SPEF=$(CURDIR)/$(CLUSTER_RESULTS)/6_final.spef \
	  $(CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_final.tcl RUN_LOG_NAME_STEM=report_final

cluster-final-audit: $(CELLS_DIR)/approved.txt
	python3 scripts/audit_cells.py $(CLUSTER_RESULTS)/6_final.v $(addprefix --macro ,$(CLUSTER_MACROS))

# Views for the tile: the abstract, Liberty for each corner in a session of
# its own, since with several corners loaded every view gets the slow clock
# to output, and the boundary registers' clock latency at each corner.
# The view's setup arcs are found at VIEW_INPUT_SLEW_PS on every data input,
# and the view then holds those inputs to it. Flat timing of the third pass
# read setup 59.8 ps short into a cluster scan input that the tile's wire
# reached at 253 ps of slew, where the view had been found at an ideal edge.
VIEW_INPUT_SLEW_PS = 250
CLUSTER_VIEW_FILES = $(addprefix $(CLUSTER_RESULTS)/,cgra_cluster.lef cgra_cluster_slow.lib cgra_cluster_typ.lib cgra_cluster_fast.lib \
	cgra_cluster_slow.latency cgra_cluster_typ.latency cgra_cluster_fast.latency)
cluster-views: $(CLUSTER_VIEW_FILES)
$(CLUSTER_VIEW_FILES): $(CLUSTER_FINAL_ODB) flow/cgra_cluster/views.tcl flow/cgra_cluster/view_limits.py
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) $(CLUSTER_ORFS) CORNERS=$$corner \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    run RUN_SCRIPT=$(CURDIR)/flow/cgra_cluster/views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
	  python3 flow/cgra_cluster/view_limits.py $(CLUSTER_RESULTS)/cgra_cluster_$$corner.lib \
	    --max-transition $(VIEW_INPUT_SLEW_PS) --skip clk; \
	done

# make signoff passes SIGNOFF_RECORD = --record, which writes the run's figures
# to runs/signoff.csv.
SIGNOFF_RECORD ?=
cluster-signoff:
	signoff run signoff/cgra_cluster.toml -j $(FLOW_THREADS) $(SIGNOFF_RECORD) --out build/signoff/cgra_cluster

# CI: the audit's self-test, the flow through placement with its checks, and early sign-off
cluster-ci: cells-audit-test cluster-place cluster-audit cluster-early

cluster-clean:
	rm -rf $(CLUSTER_WORK)
