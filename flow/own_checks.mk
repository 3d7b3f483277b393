# Checks of our own on both levels' final layouts, beside sign-off (run from the repository root)

ifndef TILE_WORK
include $(dir $(lastword $(MAKEFILE_LIST)))tile.mk
endif

OWN_CHECKS_DIR = build/checks
OWN_CHECK_JOBS ?= 2

# Final databases, netlists and parasitics
CLUSTER_FINAL_ODB ?= $(CLUSTER_RESULTS)/6_final.odb
CLUSTER_FINAL_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v
CLUSTER_FINAL_SPEF ?= $(CLUSTER_RESULTS)/6_final.spef
TILE_FINAL_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_FINAL_NETLIST ?= $(TILE_RESULTS)/6_final.v
TILE_FINAL_SPEF ?= $(TILE_RESULTS)/6_final.spef
CLUSTER_INSTANCES = u_cluster0 u_cluster1 u_cluster2 u_cluster3

# Constraints by mode
CLUSTER_FUNC_SDC = constraints/cgra_cluster.sdc
CLUSTER_SHIFT_SDC = constraints/cgra_cluster_shift.sdc
TILE_FUNC_SDC = constraints/cgra_tile.sdc
TILE_SHIFT_SDC = constraints/cgra_tile_shift.sdc

# Liberty of each corner, as each level's flow reads it
flow_setting = $(filter-out $(2):,$(shell $(1) print-$(2)))
CLUSTER_SLOW_LIBERTY = $(call flow_setting,$(CLUSTER_ORFS),SLOW_LIB_FILES)
CLUSTER_FAST_LIBERTY = $(call flow_setting,$(CLUSTER_ORFS),FAST_LIB_FILES)
TILE_SLOW_LIBERTY = $(call flow_setting,$(TILE_ORFS),SLOW_LIB_FILES)
TILE_FAST_LIBERTY = $(call flow_setting,$(TILE_ORFS),FAST_LIB_FILES)

# Flat timing reads the cluster's netlist in place of its Liberty view, and
# the cluster's SRAMs with it.
CLUSTER_MACRO_LIBERTY = $(addprefix %/,$(addsuffix .lib,$(CLUSTER_MACROS)))
FLAT_SLOW_LIBERTY = $(filter-out %/cgra_cluster_slow.lib,$(TILE_SLOW_LIBERTY)) \
	$(filter $(CLUSTER_MACRO_LIBERTY),$(CLUSTER_SLOW_LIBERTY))
FLAT_FAST_LIBERTY = $(filter-out %/cgra_cluster_fast.lib,$(TILE_FAST_LIBERTY)) \
	$(filter $(CLUSTER_MACRO_LIBERTY),$(CLUSTER_FAST_LIBERTY))

.PHONY: own-checks own-checks-test slvt-share utilization clock-tree flat-timing \
	slvt-share-test utilization-test clock-tree-test flat-timing-test

own-checks: slvt-share utilization clock-tree flat-timing

own-checks-test: slvt-share-test utilization-test clock-tree-test flat-timing-test

# SLVT share, at most 25% of the functional instances per level
slvt-share:
	python3 scripts/slvt_share.py --level cgra_cluster=$(CLUSTER_FINAL_ODB) --level cgra_tile=$(TILE_FINAL_ODB) \
	  --report $(OWN_CHECKS_DIR)/slvt_share.rpt

# Utilization at placement against the starting target, and its growth
utilization:
	python3 scripts/utilization.py --level cgra_cluster $(CLUSTER_PLACED_ODB) $(CLUSTER_FINAL_ODB) \
	  --level cgra_tile $(TILE_PLACED_ODB) $(TILE_FINAL_ODB) --report $(OWN_CHECKS_DIR)/utilization.rpt

# Insertion delay, skew and clock-path slew in both modes at both corners
clock-tree:
	python3 scripts/clock_tree_report.py \
	  --level cgra_cluster $(CLUSTER_FINAL_NETLIST) $(CLUSTER_FINAL_SPEF) \
	  --level cgra_tile $(TILE_FINAL_NETLIST) $(TILE_FINAL_SPEF) \
	  --sdc cgra_cluster func $(CLUSTER_FUNC_SDC) --sdc cgra_cluster shift $(CLUSTER_SHIFT_SDC) \
	  --sdc cgra_tile func $(TILE_FUNC_SDC) --sdc cgra_tile shift $(TILE_SHIFT_SDC) \
	  --liberty cgra_cluster slow "$(CLUSTER_SLOW_LIBERTY)" --liberty cgra_cluster fast "$(CLUSTER_FAST_LIBERTY)" \
	  --liberty cgra_tile slow "$(TILE_SLOW_LIBERTY)" --liberty cgra_tile fast "$(TILE_FAST_LIBERTY)" \
	  --jobs $(OWN_CHECK_JOBS) --out $(OWN_CHECKS_DIR)/clock_tree --report $(OWN_CHECKS_DIR)/clock_tree.rpt

# Flat setup at SS and hold at FF in both modes, and the paths across the
# cluster edges
flat-timing:
	python3 scripts/flat_timing.py --top cgra_tile $(TILE_FINAL_NETLIST) $(TILE_FINAL_SPEF) \
	  --partition cgra_cluster $(CLUSTER_FINAL_NETLIST) $(CLUSTER_FINAL_SPEF) --instances $(CLUSTER_INSTANCES) \
	  --sdc func $(TILE_FUNC_SDC) --sdc shift $(TILE_SHIFT_SDC) \
	  --corner slow setup "$(FLAT_SLOW_LIBERTY)" --corner fast hold "$(FLAT_FAST_LIBERTY)" \
	  --jobs $(OWN_CHECK_JOBS) --out $(OWN_CHECKS_DIR)/flat_timing --report $(OWN_CHECKS_DIR)/flat_timing.rpt

# Bad cases
# Each check must reject its case in tests/cases with the expected verdict.
OWN_CHECK_TESTS = $(OWN_CHECKS_DIR)/tests

slvt-share-test:
	mkdir -p $(OWN_CHECK_TESTS)
	! python3 scripts/slvt_share.py --level cgra_cluster=tests/cases/slvt_share/cgra_cluster_slvt_half.def \
	  --report $(OWN_CHECK_TESTS)/slvt_share.rpt > $(OWN_CHECK_TESTS)/slvt_share.log
	grep '^FAIL  cgra_cluster slvt-share 50.0%' $(OWN_CHECK_TESTS)/slvt_share.log
	@echo "slvt-share-test: bad case rejected"

utilization-test:
	mkdir -p $(OWN_CHECK_TESTS)
	! python3 scripts/utilization.py --level cgra_cluster tests/cases/utilization/cgra_cluster_overfull.def \
	  tests/cases/utilization/cgra_cluster_overfull.def --report $(OWN_CHECK_TESTS)/utilization.rpt \
	  > $(OWN_CHECK_TESTS)/utilization.log
	grep '^FAIL  cgra_cluster utilization 87.5% at placement' $(OWN_CHECK_TESTS)/utilization.log
	@echo "utilization-test: bad case rejected"

clock-tree-test:
	mkdir -p $(OWN_CHECK_TESTS)
	! python3 scripts/clock_tree_report.py \
	  --level cgra_cluster tests/cases/clock_tree/cgra_cluster.v tests/cases/clock_tree/cgra_cluster.spef \
	  --sdc cgra_cluster func tests/cases/clock_tree/cgra_cluster.sdc \
	  --liberty cgra_cluster slow "$(CLUSTER_SLOW_LIBERTY)" --liberty cgra_cluster fast "$(CLUSTER_FAST_LIBERTY)" \
	  --jobs $(OWN_CHECK_JOBS) --out $(OWN_CHECK_TESTS)/clock_tree --report $(OWN_CHECK_TESTS)/clock_tree.rpt \
	  > $(OWN_CHECK_TESTS)/clock_tree.log
	grep '^FAIL  cgra_cluster clock-tree: .* over the 5 ps slew limit' $(OWN_CHECK_TESTS)/clock_tree.log
	@echo "clock-tree-test: bad case rejected"

flat-timing-test:
	mkdir -p $(OWN_CHECK_TESTS)
	! python3 scripts/flat_timing.py \
	  --top cgra_tile tests/cases/flat_timing/cgra_tile.v tests/cases/flat_timing/cgra_tile.spef \
	  --partition cgra_cluster tests/cases/flat_timing/cgra_cluster.v tests/cases/flat_timing/cgra_cluster.spef \
	  --instances u_cluster0 --sdc func tests/cases/flat_timing/cgra_tile.sdc \
	  --corner slow setup "$(CLUSTER_SLOW_LIBERTY)" --corner fast hold "$(CLUSTER_FAST_LIBERTY)" \
	  --jobs $(OWN_CHECK_JOBS) --out $(OWN_CHECK_TESTS)/flat_timing --report $(OWN_CHECK_TESTS)/flat_timing.rpt \
	  > $(OWN_CHECK_TESTS)/flat_timing.log
	grep '^FAIL  cgra_tile flat func slow setup: WNS -' $(OWN_CHECK_TESTS)/flat_timing.log
	@echo "flat-timing-test: bad case rejected"
