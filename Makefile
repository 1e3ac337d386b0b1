# -----------------------------------------------------------------------------
# Makefile  Build, flow, checks and sign-off of Okushiri-RF
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
THREADS      ?= 4
SIGNOFF      ?= signoff
BUILD        := build

export TMPDIR := /tmp

.PHONY: help test test-function test-flow test-early model xcheck xcheck-bad signoff clean

help:
	@echo "make test        the CI checks (bench, mutants, flow to placement, early sign-off, floorplan check)"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make xcheck      four-state reset run of the cluster (Icarus)"
	@echo "make signoff     every level to GDS and the full sign-off run (hours)"

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/rf_cluster/rf_cluster.mk
-include flow/handoff.mk
-include flow/scan.mk
-include flow/ir.mk
-include flow/gate.mk
-include flow/flat.mk
-include flow/measure.mk

# -----------------------------------------------------------------------------
# Function: bench, mutants
# -----------------------------------------------------------------------------

test-function:
	$(SIGNOFF) run signoff/rf_part.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_rf_part_function
	$(SIGNOFF) run signoff/rf_cluster.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_rf_cluster_function

# -----------------------------------------------------------------------------
# Models and own simulations
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C murphi

xcheck:
	bash tb/xcheck/run.sh

# Without trst_n the test access port stays unknown, so this run must fail
xcheck-bad:
	! bash tb/xcheck/run.sh +no_trst > $(BUILD)/xcheck_bad.log 2>&1
	grep -q "XCHECK FAIL" $(BUILD)/xcheck_bad.log

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

test: test-function xcheck xcheck-bad test-flow test-early

# -----------------------------------------------------------------------------
# Early sign-off: constraints and taps of the placed partition and of the
# synthesized top
# -----------------------------------------------------------------------------

test-early: build/rf_part/4_place.odb build/rf_cluster/1_synth.v
	$(SIGNOFF) run signoff/rf_part.toml -j $(THREADS) --early build/rf_part/4_place.odb --out $(BUILD)/signoff/ci_rf_part_early
	$(SIGNOFF) run signoff/rf_cluster.toml -j $(THREADS) --early build/rf_cluster/1_synth.v --out $(BUILD)/signoff/ci_rf_cluster_early

# -----------------------------------------------------------------------------
# Release: both levels to GDS, sign-off and the project's own checks
# -----------------------------------------------------------------------------

# The top's flow times the partitions by views of the partition's
# global-route database. Sign-off and the own checks read both levels' final
# databases, netlists and views. Every check runs even when an earlier one
# fails, and the target fails if any did.
RELEASE_THREADS ?= 8
RELEASE_CHECKS = \
  "$(SIGNOFF) run signoff/rf_part.toml -j $(RELEASE_THREADS) --record" \
  "$(SIGNOFF) run signoff/rf_cluster.toml -j $(RELEASE_THREADS) --record" \
  "$(MAKE) --no-print-directory flat-timing flat-timing-bad" \
  "$(MAKE) --no-print-directory rf_cluster-insertion rf_cluster-insertion-bad" \
  "$(MAKE) --no-print-directory gate-bist gate-bist-bad gate-scan gate-scan-bad" \
  "$(MAKE) --no-print-directory scan-flush scan-flush-bad LEVEL=rf_part DATABASE=build/rf_part/8_final.odb" \
  "$(MAKE) --no-print-directory vt-share vt-share-bad DATABASE=build/rf_part/8_final.odb" \
  "$(MAKE) --no-print-directory vt-share DATABASE=build/rf_cluster/8_final.odb" \
  "$(MAKE) --no-print-directory flat-ir flat-ir-bad" \
  "$(MAKE) --no-print-directory utilization utilization-bad" \
  "$(MAKE) --no-print-directory handoff-check handoff-check-bad" \
  "$(MAKE) --no-print-directory xcheck xcheck-bad"

signoff:
	$(MAKE) handoff
	@failed=""; \
	for check in $(RELEASE_CHECKS); do \
	  echo "== $$check"; \
	  eval "$$check" || failed="$$failed\n  $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "RELEASE FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE PASS"

clean:
	rm -rf $(BUILD)/*
