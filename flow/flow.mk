# -----------------------------------------------------------------------------
# flow.mk  Flow stages, reports and floorplan check of one level
# -----------------------------------------------------------------------------

LEVEL        ?= rf_part
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= python3
SETTINGS     ?= flow/$(LEVEL)/settings.tcl
LEVEL_BUILD  ?= build/$(LEVEL)

comma        := ,
FLOW_SCRIPTS := flow/scripts
KEYS         := $(LEVEL_BUILD)/keys
LOGS         := $(LEVEL_BUILD)/logs
REPORTS      := $(LEVEL_BUILD)/reports
STAGE_KEY    := tclsh $(FLOW_SCRIPTS)/stage_key.tcl $(SETTINGS)
SETTING      = $(shell echo 'source $(SETTINGS); puts [join $$$(1)]' | tclsh)
TIMED        = /usr/bin/time -f "$(1) %e s, %M kB" -a -o $(LOGS)/times.txt
LOGGED       = > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
OPENROAD     := env THREADS=$(FLOW_THREADS) openroad -exit -no_init -no_splash

RTL_FILES    := $(call SETTING,rtl_files)
SDC_FILE     := $(call SETTING,sdc_file)
TIMING_MODES := $(call SETTING,timing_modes)

# Results repeat exactly at one thread count, so the count is pinned here and
# not taken from the caller's THREADS
export LEVEL SETTINGS LEVEL_BUILD FLOW_HOME PYTHON_EXE

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place reports check-floorplan check-floorplan-bad test-flow FORCE

synth:     $(LEVEL_BUILD)/1_synth.v
floorplan: $(LEVEL_BUILD)/2_floorplan.odb
pdn:       $(LEVEL_BUILD)/3_pdn.odb
place:     $(LEVEL_BUILD)/4_place.odb reports

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------

# A key lists the sha256 of everything that a stage reads: its settings
# sections, scripts, inputs and the tool versions. It is rewritten only when
# that content changes, so a stage reruns on new content and never on a date.
define stage_key
	@mkdir -p $(@D)
	@{ $(STAGE_KEY) "$(1)" $(2); echo "threads $(FLOW_THREADS)"; $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

YOSYS_VERSION    := yosys -V
OPENROAD_VERSION := openroad -version 2>/dev/null | head -1

COMMON_SCRIPTS := $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/libraries.tcl

$(KEYS)/1_synth.key: FORCE
	$(call stage_key,Design$(comma)Synthesis,$(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/libraries.tcl $(RTL_FILES),$(YOSYS_VERSION))

$(KEYS)/2_floorplan.key: $(LEVEL_BUILD)/1_synth.v FORCE
	$(call stage_key,Design$(comma)Floorplan,$(FLOW_SCRIPTS)/floorplan.tcl $(COMMON_SCRIPTS) $<,$(OPENROAD_VERSION))

$(KEYS)/3_pdn.key: $(LEVEL_BUILD)/2_floorplan.odb FORCE
	$(call stage_key,Design$(comma)Floorplan$(comma)Power grid,$(FLOW_SCRIPTS)/pdn.tcl $(COMMON_SCRIPTS) $<,$(OPENROAD_VERSION))

$(KEYS)/4_place.key: $(LEVEL_BUILD)/3_pdn.odb FORCE
	$(call stage_key,Design$(comma)Placement,$(FLOW_SCRIPTS)/place.tcl $(COMMON_SCRIPTS) $(SDC_FILE) $<,$(OPENROAD_VERSION))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(LEVEL_BUILD)/1_synth.v: $(KEYS)/1_synth.key
	@mkdir -p $(LOGS)
	$(call TIMED,1_synth) yosys -c $(FLOW_SCRIPTS)/synth.tcl $(call LOGGED,1_synth)

$(LEVEL_BUILD)/2_floorplan.odb: $(KEYS)/2_floorplan.key
	@mkdir -p $(LOGS)
	$(call TIMED,2_floorplan) $(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl $(call LOGGED,2_floorplan)

$(LEVEL_BUILD)/3_pdn.odb: $(KEYS)/3_pdn.key
	@mkdir -p $(LOGS)
	$(call TIMED,3_pdn) $(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl $(call LOGGED,3_pdn)

$(LEVEL_BUILD)/4_place.odb: $(KEYS)/4_place.key
	@mkdir -p $(LOGS)
	$(call TIMED,4_place) $(OPENROAD) $(FLOW_SCRIPTS)/place.tcl $(call LOGGED,4_place)

# -----------------------------------------------------------------------------
# Reports at placement
# -----------------------------------------------------------------------------

PLACE_REPORTS := $(foreach mode,$(TIMING_MODES),$(REPORTS)/4_place_timing_$(mode).txt) $(REPORTS)/4_place.png

reports: $(PLACE_REPORTS)

$(REPORTS)/4_place_timing_%.txt: $(LEVEL_BUILD)/4_place.odb $(FLOW_SCRIPTS)/report.tcl $(SDC_FILE)
	@mkdir -p $(LOGS)
	$(call TIMED,report_$*) env MODE=$* $(OPENROAD) $(FLOW_SCRIPTS)/report.tcl $(call LOGGED,4_place_timing_$*)

$(REPORTS)/4_place.png: $(LEVEL_BUILD)/4_place.odb $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/image.py
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_SCRIPTS)/image.tcl $(call LOGGED,4_place_image)

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

CHECK_FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(LEVEL_BUILD)/4_place.odb
	DATABASE=$< $(CHECK_FLOORPLAN)

# Each case must fail, and with its own message
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/check_floorplan/*.tcl))

check-floorplan-bad: $(LEVEL_BUILD)/4_place.odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  if DATABASE=$< CHECK_OVERRIDE=$$case $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $(LOGS)/check_floorplan_bad.log || \
	    { echo "$$case: failed without '$$expected'"; tail -5 $(LOGS)/check_floorplan_bad.log; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done

test-flow: place check-floorplan check-floorplan-bad

FORCE:
