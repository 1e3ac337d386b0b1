# -----------------------------------------------------------------------------
# Makefile  Build, flow, checks and sign-off of Okushiri-RF
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
THREADS      ?= 4
SIGNOFF      ?= signoff
BUILD        := build

export TMPDIR := /tmp

.PHONY: help test test-function test-flow test-early test-sram-reads test-sram-reads-bad test-bist-order \
  test-bist-order-bad model xcheck xcheck-bad \
  signoff clean

help:
	@echo "make test        the CI checks (bench, coverage, mutants, SRAM reads, flow to placement, early sign-off,"
	@echo "                 floorplan check), in four lanes side by side"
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
# Function: bench, coverage, mutants
# -----------------------------------------------------------------------------

# The levels run side by side, so each sign-off run takes half of THREADS
LEVELS          := rf_part rf_cluster
HALF_THREADS    := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: $(LEVELS:%=function-%) $(LEVELS:%=early-%) lane-flow lane-top

test-function:
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(LEVELS:%=function-%)

$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(HALF_THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_$*_function

# -----------------------------------------------------------------------------
# SRAM reads: the partition bench with a checker bound to the SRAM pins
# -----------------------------------------------------------------------------

SRAM_READS      := $(BUILD)/sram_reads
SRAM_READS_RUNS := "+test=workload" "+test=fills" "+test=mbist" "+test=random +seed=1"
PART_RTL         = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rf_part.json"))["files"]))')
SRAM_READS_TB   := macros/fakeregfile_64x64.sv macros/fakeram7_256x32.sv tb/scan/scan_cells.sv \
  tb/part/rf_part_sram_reads.sv tb/model/rf_model_pkg.sv tb/part/rf_part_tb.sv
SRAM_READS_BAD  := $(SRAM_READS)/bad/gpr_file.sv

# $(1): build folder, $(2): RTL files
define sram_reads_bench
	@mkdir -p $(1)
	verilator --binary --timing -j $(HALF_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique --top-module rf_part_tb -Itb/part --Mdir $(1) -o bench \
	  $(2) $(SRAM_READS_TB) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

test-sram-reads:
	$(call sram_reads_bench,$(SRAM_READS)/good,$(PART_RTL))
	@for run in $(SRAM_READS_RUNS); do \
	  log=$(SRAM_READS)/good/$$(echo $$run | tr -d '+ ').log; \
	  $(SRAM_READS)/good/bench $$run +period_ns=1 > $$log 2>&1; \
	  grep -q "^BENCH PASS" $$log && grep -q "^SRAM READS PASS" $$log && ! grep -q "SRAM READS FAIL" $$log || \
	    { grep -h "FAIL" $$log | head -5; echo "test-sram-reads: $$run failed"; exit 1; }; \
	  echo "$$run: $$(grep -h "^SRAM READS PASS" $$log)"; \
	done

# Bank B read also for a read-transfer read, which changes no port
test-sram-reads-bad:
	@mkdir -p $(dir $(SRAM_READS_BAD))
	sed 's/read_b_valid & ~read_b_xfer/read_b_valid/' rtl/part/gpr_file.sv > $(SRAM_READS_BAD)
	! cmp -s rtl/part/gpr_file.sv $(SRAM_READS_BAD)
	$(call sram_reads_bench,$(SRAM_READS)/bad,$(subst rtl/part/gpr_file.sv,$(SRAM_READS_BAD),$(PART_RTL)))
	-$(SRAM_READS)/bad/bench +test=workload +period_ns=1 > $(SRAM_READS)/bad/workload.log 2>&1
	grep -q "SRAM READS FAIL.*bank B read enable 1" $(SRAM_READS)/bad/workload.log
	! grep -q "^SRAM READS PASS" $(SRAM_READS)/bad/workload.log
	@echo "test-sram-reads-bad: fails as expected ($$(grep -m1 -o 'bank B read enable 1.*' $(SRAM_READS)/bad/workload.log))"

# -----------------------------------------------------------------------------
# BIST status order: the cluster bench with a checker bound to the sequencer
# -----------------------------------------------------------------------------

BIST_ORDER      := $(BUILD)/bist_order
BIST_ORDER_RUNS := "+test=mbist" "+test=mbist_fault +mbist_fault=u_part5.u_rtf_b.u_ram"
TOP_RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rf_cluster.json"))["files"]))')
BIST_ORDER_TB   := macros/fakeregfile_64x64.sv macros/fakeram7_256x32.sv tb/scan/scan_cells.sv \
  tb/cluster/rf_cluster_bist_order.sv tb/model/rf_model_pkg.sv tb/cluster/rf_cluster_bench_pkg.sv tb/cluster/rf_cluster_tb.sv
BIST_ORDER_BAD  := $(BIST_ORDER)/bad/mbist_seq.sv

# $(1): build folder, $(2): RTL files
define bist_order_bench
	@mkdir -p $(1)
	verilator --binary --timing -j $(HALF_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --x-initial unique --x-assign unique --top-module rf_cluster_tb -Itb/cluster -Itb/model --Mdir $(1) -o bench \
	  $(2) $(BIST_ORDER_TB) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

test-bist-order:
	$(call bist_order_bench,$(BIST_ORDER)/good,$(TOP_RTL))
	@for run in $(BIST_ORDER_RUNS); do \
	  log=$(BIST_ORDER)/good/$$(echo $$run | tr -d '+ ').log; \
	  $(BIST_ORDER)/good/bench $$run +period_ns=1 > $$log 2>&1; \
	  grep -q "^BENCH PASS" $$log && grep -q "^BIST ORDER PASS" $$log && ! grep -q "BIST ORDER FAIL" $$log || \
	    { grep -h "FAIL" $$log | head -5; echo "test-bist-order: $$run failed"; exit 1; }; \
	  echo "$$run: $$(grep -h "^BIST ORDER PASS" $$log)"; \
	done

# Done registered with fail at one edge, as the partitions set them
test-bist-order-bad:
	@mkdir -p $(dir $(BIST_ORDER_BAD))
	sed 's/done_masked & done_d1 & done_d2/done_masked/' rtl/cluster/mbist_seq.sv > $(BIST_ORDER_BAD)
	! cmp -s rtl/cluster/mbist_seq.sv $(BIST_ORDER_BAD)
	$(call bist_order_bench,$(BIST_ORDER)/bad,$(subst rtl/cluster/mbist_seq.sv,$(BIST_ORDER_BAD),$(TOP_RTL)))
	-$(BIST_ORDER)/bad/bench +test=mbist_fault +mbist_fault=u_part5.u_rtf_b.u_ram +period_ns=1 > $(BIST_ORDER)/bad/mbist_fault.log 2>&1
	grep -q "BIST ORDER FAIL partition 5" $(BIST_ORDER)/bad/mbist_fault.log
	! grep -q "^BIST ORDER PASS" $(BIST_ORDER)/bad/mbist_fault.log
	@echo "test-bist-order-bad: fails as expected ($$(grep -m1 -o 'BIST ORDER FAIL partition 5.*' $(BIST_ORDER)/bad/mbist_fault.log))"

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

# Four lanes side by side: the function run of each level, the partition's
# flow to placement with its early run, and the top's synthesis with its early
# run, the four-state run and the SRAM read check. The flow keeps its own
# thread count, and runs one stage at a time.
test:
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(LEVELS:%=function-%) lane-flow lane-top

lane-flow:
	$(MAKE) --no-print-directory -j 1 test-flow
	$(MAKE) --no-print-directory early-rf_part

lane-top:
	$(MAKE) --no-print-directory early-rf_cluster
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-bad
	$(MAKE) --no-print-directory test-sram-reads
	$(MAKE) --no-print-directory test-sram-reads-bad
	$(MAKE) --no-print-directory test-bist-order
	$(MAKE) --no-print-directory test-bist-order-bad

# -----------------------------------------------------------------------------
# Early sign-off: constraints and taps of the placed partition and of the
# synthesized top
# -----------------------------------------------------------------------------

test-early: $(LEVELS:%=early-%)

early-rf_part: build/rf_part/4_place.odb
	$(SIGNOFF) run signoff/rf_part.toml -j $(HALF_THREADS) --early $< --out $(BUILD)/signoff/ci_rf_part_early

early-rf_cluster: build/rf_cluster/1_synth.v
	$(SIGNOFF) run signoff/rf_cluster.toml -j $(HALF_THREADS) --early $< --out $(BUILD)/signoff/ci_rf_cluster_early

# -----------------------------------------------------------------------------
# Release: both levels to GDS, sign-off and the project's own checks
# -----------------------------------------------------------------------------

# The partition is built first. The top's build and the partition's sign-off
# runs then go side by side, and the checks of the top and of the flat design
# follow the top's hand-off. Each level's sign-off run records its figures in
# runs/signoff.csv, and its release bars (signoff run --release, which
# compares a run with that record and refuses to write it) follow in a folder
# of their own. Builds and checks share RELEASE_JOBS slots, each check logging
# to build/release/NAME.log; every check runs even when another fails, and the
# target fails if any did. The target signoff-release runs the release bars
# alone.
RELEASE_JOBS         ?= 4
RELEASE_TOP_THREADS  ?= 8
RELEASE_PART_THREADS ?= 4
RELEASE_OUT          := $(BUILD)/release

# Longest first
RELEASE_PART_CHECKS := signoff_rf_part release_rf_part scan_flush
RELEASE_TOP_CHECKS  := signoff_rf_cluster release_rf_cluster flat_timing insertion gate vt_share flat_ir \
  utilization handoff_check clock_reports
RELEASE_RTL_CHECKS  := sram_reads bist_order xcheck
RELEASE_CHECK_NAMES := $(RELEASE_PART_CHECKS) $(RELEASE_TOP_CHECKS) $(RELEASE_RTL_CHECKS)

RELEASE_CHECK_signoff_rf_cluster = $(SIGNOFF) run signoff/rf_cluster.toml -j $(RELEASE_TOP_THREADS) --record
RELEASE_CHECK_signoff_rf_part    = $(SIGNOFF) run signoff/rf_part.toml -j $(RELEASE_PART_THREADS) --record
RELEASE_CHECK_release_rf_cluster = $(SIGNOFF) run signoff/rf_cluster.toml -j $(RELEASE_TOP_THREADS) --release \
                                   --out $(BUILD)/signoff/rf_cluster_release
RELEASE_CHECK_release_rf_part    = $(SIGNOFF) run signoff/rf_part.toml -j $(RELEASE_PART_THREADS) --release \
                                   --out $(BUILD)/signoff/rf_part_release
RELEASE_CHECK_flat_timing   = $(MAKE) --no-print-directory flat-timing flat-timing-bad
RELEASE_CHECK_insertion     = $(MAKE) --no-print-directory rf_cluster-insertion rf_cluster-insertion-bad
RELEASE_CHECK_gate          = $(MAKE) --no-print-directory gate-bist gate-bist-bad gate-scan gate-scan-bad
RELEASE_CHECK_scan_flush    = $(MAKE) --no-print-directory scan-flush scan-flush-bad LEVEL=rf_part DATABASE=build/rf_part/8_final.odb
RELEASE_CHECK_vt_share      = $(MAKE) --no-print-directory vt-share vt-share-bad DATABASE=build/rf_part/8_final.odb \
                              && $(MAKE) --no-print-directory vt-share DATABASE=build/rf_cluster/8_final.odb
RELEASE_CHECK_flat_ir       = $(MAKE) --no-print-directory flat-ir flat-ir-bad
RELEASE_CHECK_utilization   = $(MAKE) --no-print-directory utilization utilization-bad
RELEASE_CHECK_handoff_check = $(MAKE) --no-print-directory handoff-check handoff-check-bad
RELEASE_CHECK_clock_reports = $(MAKE) --no-print-directory clock-report-bad rf_cluster-clock-report-bad
RELEASE_CHECK_sram_reads    = $(MAKE) --no-print-directory test-sram-reads test-sram-reads-bad
RELEASE_CHECK_bist_order    = $(MAKE) --no-print-directory test-bist-order test-bist-order-bad
RELEASE_CHECK_xcheck        = $(MAKE) --no-print-directory xcheck xcheck-bad

# Builds, as prerequisites that stop the checks behind them when they fail
.PHONY: release-build-rf_part release-build-rf_cluster
release-build-rf_part:
	@mkdir -p $(RELEASE_OUT)
	$(MAKE) --no-print-directory handoff-rf_part > $(RELEASE_OUT)/build_rf_part.log 2>&1 \
	  || { tail -20 $(RELEASE_OUT)/build_rf_part.log; exit 1; }

release-build-rf_cluster: release-build-rf_part
	$(MAKE) --no-print-directory handoff-rf_cluster > $(RELEASE_OUT)/build_rf_cluster.log 2>&1 \
	  || { tail -20 $(RELEASE_OUT)/build_rf_cluster.log; exit 1; }

$(RELEASE_PART_CHECKS:%=release-check-%): release-build-rf_part
$(RELEASE_TOP_CHECKS:%=release-check-%): release-build-rf_cluster

# The top's sign-off run judges the partition's GDS by the partition's own
# latest run under build/signoff (check levels), and reads it when it
# starts, so it waits for the partition's runs, the release bars included,
# which empty their folders. Started side by side, the top failed levels
# alone and counted the partitions without their power (run
# release_balance). Each level's release bars follow its recorded run.
release-check-release_rf_part: release-check-signoff_rf_part
release-check-signoff_rf_cluster: release-check-release_rf_part
release-check-release_rf_cluster: release-check-signoff_rf_cluster

# A check that leaves no status file counts as failed
release-check-%:
	@mkdir -p $(RELEASE_OUT)
	@echo "== $* started: $(RELEASE_CHECK_$*)"
	@start=$$(date +%s); \
	if ( $(RELEASE_CHECK_$*) ) > $(RELEASE_OUT)/$*.log 2>&1; then status=pass; else status=FAIL; fi; \
	echo "$$status $$(( $$(date +%s) - start )) s" > $(RELEASE_OUT)/$*.status; \
	echo "== $* $$status in $$(( $$(date +%s) - start )) s, log $(RELEASE_OUT)/$*.log"

signoff:
	@rm -rf $(RELEASE_OUT)
	@mkdir -p $(RELEASE_OUT)
	@-$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) $(RELEASE_CHECK_NAMES:%=release-check-%)
	@failed=""; \
	for check in $(RELEASE_CHECK_NAMES); do \
	  status=$$(cat $(RELEASE_OUT)/$$check.status 2>/dev/null || echo "missing"); \
	  echo "  $$check: $$status"; \
	  case "$$status" in pass*) ;; *) failed="$$failed $$check";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "RELEASE FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE PASS"

# The release bars on both levels, against the figures that make signoff
# recorded, each in a folder of its own
signoff-release:
	$(SIGNOFF) run signoff/rf_part.toml -j $(RELEASE_PART_THREADS) --release --out $(BUILD)/signoff/rf_part_release
	$(SIGNOFF) run signoff/rf_cluster.toml -j $(RELEASE_TOP_THREADS) --release --out $(BUILD)/signoff/rf_cluster_release

clean:
	rm -rf $(BUILD)/*
