# Palatka-CGRA build and checks, run from the repository root

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
JOBS ?= 8

.PHONY: all model cases-check bench mutants coverage check ci clean signoff

all: model bench

include flow/common.mk
include flow/cluster.mk
include flow/tile.mk
include flow/own_checks.mk
include flow/sim_checks.mk

# Reference model and its vectors
model:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/gen_cases.py

# The committed vectors must be what the model writes now.
cases-check:
	$(PYTHON) model/selftest.py
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	for case in workload stalls malformed budget regs reset; do \
	  diff -r -q tests/cases/$$case build/cases/$$case; done

# Testbench on the RTL
bench:
	signoff run signoff/cgra_tile.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/cgra_tile.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

# Coverage and mutants at both levels. The cluster's bench list takes every
# run of the tile's bench.
coverage:
	signoff run signoff/cgra_tile.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/coverage
	signoff run signoff/cgra_cluster.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff/cluster_function

# Floorplan and scan targets of both placed levels, and the bad cases of our
# own checks
check: cluster-ci tile-place
	$(PYTHON) scripts/approved_cells.py --out $(CELLS_DIR) --check-only
	$(PYTHON) scripts/check_floorplan.py --level cgra_cluster --odb $(CLUSTER_PLACED_ODB)
	$(MAKE) --no-print-directory tile-check tile-floorplan-test tile-audit tile-early
	$(MAKE) --no-print-directory own-checks-test scan-shift-test reset-x-test

# The CI stages in order, each with its time
CI_STAGES = cases-check coverage check
ci:
	for stage in $(CI_STAGES); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$stage; \
	  echo "ci: $$stage passed in $$(( $$(date +%s) - start )) s"; \
	done

# Both levels from the checkout to GDS, sign-off of each, which writes its
# figures to runs/signoff.csv, and our own checks of the final layouts. It
# takes hours and runs outside CI. The cluster's sign-off runs in the
# background beside the tile's build, and the tile's beside our own checks;
# the flow's make is not safe with -j, so no step passes it on. Every step
# runs even where an earlier check failed, and make fails at the end if any
# did.
signoff:
	$(MAKE) --no-print-directory cluster-final cluster-final-audit cluster-views
	status=0; \
	$(MAKE) --no-print-directory cluster-signoff SIGNOFF_RECORD=--record & cluster=$$!; \
	$(MAKE) --no-print-directory tile-final || status=1; \
	$(MAKE) --no-print-directory tile-final-audit || status=1; \
	wait $$cluster || status=1; \
	$(MAKE) --no-print-directory tile-signoff SIGNOFF_RECORD=--record & tile=$$!; \
	for check in own-checks-test own-checks sim-checks; do \
	  $(MAKE) --no-print-directory -k $$check || status=1; \
	done; \
	wait $$tile || status=1; \
	exit $$status

clean:
	rm -rf build/*
