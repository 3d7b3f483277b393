# Scan shift and four-state reset checks on the final netlists, run from the repository root

PYTHON ?= python3
SIM_CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SIM_CHECK_THREADS ?= 2
SIM_CHECKS_DIR = build/checks
SIM_MODELS = $(SIM_CHECKS_DIR)/sim/asap7_cells.v

# A netlist may also be given as an .odb, which the checks write out first.
CLUSTER_FINAL_NETLIST ?= build/flow/cgra_cluster/results/asap7/cgra_cluster/base/6_final.v
TILE_FINAL_NETLIST ?= build/flow/cgra_tile/results/asap7/cgra_tile/base/6_final.v

# Chain rules come from the flow's own settings.
SCAN_SETTING = $(shell sed -n 's/^export $(1) *= *//p' $(2))
SCAN_MAX_LENGTH := $(call SCAN_SETTING,SCAN_MAX_CHAIN,flow/common.mk)
SCAN_KEEP := $(call SCAN_SETTING,SCAN_KEEP_MASTERS,flow/cgra_tile/config.mk)
SCAN_NO_END := $(call SCAN_SETTING,SCAN_NO_CHAIN_END,flow/cgra_tile/config.mk)

.PHONY: sim-models scan-shift scan-shift-test reset-x reset-x-test sim-checks

$(SIM_MODELS): tests/sim/cell_models.py
	$(PYTHON) tests/sim/cell_models.py --out $@

sim-models: $(SIM_MODELS)

scan-shift: $(SIM_MODELS)
	@test -n "$(SCAN_MAX_LENGTH)" -a -n "$(SCAN_KEEP)" -a -n "$(SCAN_NO_END)" || \
	  { echo "scan-shift: FAIL, the flow's scan settings could not be read"; exit 2; }
	$(PYTHON) scripts/scan_shift.py --cluster $(CLUSTER_FINAL_NETLIST) --tile $(TILE_FINAL_NETLIST) \
	  --models $(SIM_MODELS) --out $(SIM_CHECKS_DIR)/scan_shift --threads $(SIM_CHECK_THREADS) \
	  --max-length $(SCAN_MAX_LENGTH) $(addprefix --keep-master ,$(SCAN_KEEP)) \
	  $(foreach pattern,$(SCAN_NO_END),--sync-pattern '$(pattern)')

# Each bad input must fail on its own fault: exit status 1 and the expected line.
SCAN_SHIFT_CASES = broken_link:'chain 1 stops after chain1_a' clock_gate_blocked:'chain 0: [0-9]* of [0-9]* shifted bits wrong'
scan-shift-test: $(SIM_MODELS)
	@for entry in $(SCAN_SHIFT_CASES); do \
	  case_name=$${entry%%:*}; expected=$${entry#*:}; out=$(SIM_CHECKS_DIR)/scan_shift_test/$$case_name; \
	  mkdir -p $$out; status=0; \
	  $(PYTHON) scripts/scan_shift.py --cluster tests/cases/scan_shift/$$case_name.v --models $(SIM_MODELS) \
	    --out $$out --threads $(SIM_CHECK_THREADS) > $$out.log 2>&1 || status=$$?; \
	  cat $$out.log; \
	  if [ $$status -ne 1 ] || ! grep -q "$$expected" $$out.log; then \
	    echo "scan-shift-test: $$case_name was not rejected for its fault (exit $$status)"; exit 1; fi; \
	  echo "scan-shift-test: $$case_name rejected"; \
	done

reset-x: $(SIM_MODELS)
	$(PYTHON) scripts/reset_x.py --cluster $(CLUSTER_FINAL_NETLIST) --tile $(TILE_FINAL_NETLIST) --rtl \
	  --models $(SIM_MODELS) --out $(SIM_CHECKS_DIR)/reset_x

reset-x-test: $(SIM_MODELS)
	@out=$(SIM_CHECKS_DIR)/reset_x_test; mkdir -p $$out; status=0; \
	$(PYTHON) scripts/reset_x.py --cluster tests/cases/reset_x/unknown_valid.v --models $(SIM_MODELS) \
	  --out $$out > $$out/check.log 2>&1 || status=$$?; \
	cat $$out/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "hdr_out_valid was unknown" $$out/check.log; then \
	  echo "reset-x-test: unknown_valid was not rejected for its unknown hdr_out_valid (exit $$status)"; exit 1; fi; \
	echo "reset-x-test: unknown_valid rejected"

# One after the other, to stay within SIM_CHECK_THREADS. Every check runs,
# and the target fails at the end if any of them failed.
sim-checks:
	status=0; \
	for target in scan-shift-test reset-x-test scan-shift reset-x; do \
	  $(MAKE) --no-print-directory -f $(SIM_CHECKS_MAKEFILE) $$target || status=1; done; \
	exit $$status
