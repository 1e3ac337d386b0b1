# -----------------------------------------------------------------------------
# flow.mk  Flow stages, reports and floorplan check of one level
# -----------------------------------------------------------------------------

LEVEL        ?= rf_part
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 12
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
ROUTE_OPENROAD := env THREADS=$(ROUTE_THREADS) openroad -exit -no_init -no_splash

RTL_FILES      := $(call SETTING,rtl_files)
SDC_FILE       := $(call SETTING,sdc_file)
TIMING_MODES   := $(call SETTING,timing_modes)
REPAIR_CORNERS := $(call SETTING,repair_corners)
VIEW_CORNERS   := $(call SETTING,view_corners)
TOP            := $(call SETTING,top)

# Results repeat exactly at one thread count, so the count is pinned here and
# not taken from the caller's THREADS. Detailed routing and the ECO's route
# take nine tenths of the partition's flow (2.6 h of route at 8 threads), so
# they have a count of their own, which their stage keys record.
export LEVEL SETTINGS LEVEL_BUILD FLOW_HOME PYTHON_EXE

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts grt route eco final views reports stage-reports \
  clock-report-bad check-floorplan check-floorplan-bad shift-report-bad test-flow FORCE

synth:     $(LEVEL_BUILD)/1_synth.v
floorplan: $(LEVEL_BUILD)/2_floorplan.odb
pdn:       $(LEVEL_BUILD)/3_pdn.odb
place:     $(LEVEL_BUILD)/4_place.odb reports
cts:       $(LEVEL_BUILD)/5_cts.odb
grt:       $(LEVEL_BUILD)/6_grt.odb
route:     $(LEVEL_BUILD)/7_route.odb
eco:       $(LEVEL_BUILD)/7_eco.odb
final:     $(LEVEL_BUILD)/8_final.gds stage-reports

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------

# A key lists the sha256 of everything that a stage reads: its settings
# sections, scripts, inputs and the tool versions. It is rewritten only when
# that content changes, so a stage reruns on new content and never on a date.
define stage_key
	@mkdir -p $(@D)
	@{ $(STAGE_KEY) "$(1)" $(2); echo "threads $(or $(4),$(FLOW_THREADS))"; $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

YOSYS_VERSION    := yosys -V
OPENROAD_VERSION := openroad -version 2>/dev/null | head -1
KLAYOUT_VERSION  := $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)'

COMMON_SCRIPTS := $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/libraries.tcl

$(KEYS)/1_synth.key: FORCE
	$(call stage_key,Design$(comma)Synthesis,$(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/libraries.tcl $(RTL_FILES),$(YOSYS_VERSION))

$(KEYS)/2_floorplan.key: $(LEVEL_BUILD)/1_synth.v FORCE
	$(call stage_key,Design$(comma)Floorplan,$(FLOW_SCRIPTS)/floorplan.tcl $(COMMON_SCRIPTS) $<,$(OPENROAD_VERSION))

$(KEYS)/3_pdn.key: $(LEVEL_BUILD)/2_floorplan.odb FORCE
	$(call stage_key,Design$(comma)Floorplan$(comma)Power grid,$(FLOW_SCRIPTS)/pdn.tcl $(COMMON_SCRIPTS) $<,$(OPENROAD_VERSION))

$(KEYS)/4_place.key: $(LEVEL_BUILD)/3_pdn.odb FORCE
	$(call stage_key,Design$(comma)Placement,$(FLOW_SCRIPTS)/place.tcl $(COMMON_SCRIPTS) $(SDC_FILE) $<,$(OPENROAD_VERSION))

$(KEYS)/5_cts.key: $(LEVEL_BUILD)/4_place.odb FORCE
	$(call stage_key,Design$(comma)Placement$(comma)Clock tree,$(FLOW_SCRIPTS)/cts.tcl $(COMMON_SCRIPTS) $(SDC_FILE) $<,$(OPENROAD_VERSION))

$(KEYS)/6_grt.key: $(LEVEL_BUILD)/5_cts.odb FORCE
	$(call stage_key,Design$(comma)Placement$(comma)Clock tree$(comma)Global route,$(FLOW_SCRIPTS)/grt.tcl $(COMMON_SCRIPTS) $(SDC_FILE) $<,$(OPENROAD_VERSION))

$(KEYS)/7_route.key: $(LEVEL_BUILD)/6_grt.odb FORCE
	$(call stage_key,Design$(comma)Placement$(comma)Detailed route,$(FLOW_SCRIPTS)/route.tcl $(COMMON_SCRIPTS) $<,$(OPENROAD_VERSION),$(ROUTE_THREADS))

$(KEYS)/7_eco.key: $(LEVEL_BUILD)/7_route.odb FORCE
	$(call stage_key,Design$(comma)Placement$(comma)Clock tree$(comma)Global route$(comma)Detailed route$(comma)ECO,$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_steps.tcl $(FLOW_SCRIPTS)/extract.tcl $(COMMON_SCRIPTS) $(SDC_FILE) $<,$(OPENROAD_VERSION),$(ROUTE_THREADS))

FINAL_INPUT := $(call SETTING,final_input)

$(KEYS)/8_final.key: $(LEVEL_BUILD)/$(FINAL_INPUT).odb FORCE
	$(call stage_key,Design$(comma)Final,$(FLOW_SCRIPTS)/final.tcl $(COMMON_SCRIPTS) $<,$(OPENROAD_VERSION))

$(KEYS)/8_final_gds.key: $(LEVEL_BUILD)/8_final.odb FORCE
	$(call stage_key,Design$(comma)Final,$(FLOW_SCRIPTS)/gds.tcl $(FLOW_SCRIPTS)/gds.py $(FLOW_SCRIPTS)/libraries.tcl $<,$(OPENROAD_VERSION); $(KLAYOUT_VERSION))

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

$(LEVEL_BUILD)/5_cts.odb: $(KEYS)/5_cts.key
	@mkdir -p $(LOGS)
	$(call TIMED,5_cts) env CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl $(call LOGGED,5_cts)

$(LEVEL_BUILD)/6_grt.odb: $(KEYS)/6_grt.key
	@mkdir -p $(LOGS)
	$(call TIMED,6_grt) env CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) $(FLOW_SCRIPTS)/grt.tcl $(call LOGGED,6_grt)

$(LEVEL_BUILD)/7_route.odb: $(KEYS)/7_route.key
	@mkdir -p $(LOGS)
	$(call TIMED,7_route) $(ROUTE_OPENROAD) $(FLOW_SCRIPTS)/route.tcl $(call LOGGED,7_route)

$(LEVEL_BUILD)/7_eco.odb: $(KEYS)/7_eco.key
	@mkdir -p $(LOGS)
	$(call TIMED,7_eco) env CORNERS="$(REPAIR_CORNERS)" $(ROUTE_OPENROAD) $(FLOW_SCRIPTS)/eco.tcl $(call LOGGED,7_eco)

$(LEVEL_BUILD)/8_final.odb: $(KEYS)/8_final.key
	@mkdir -p $(LOGS)
	$(call TIMED,8_final) $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl $(call LOGGED,8_final)

# The SRAMs have no layout in the kit and stay empty cells in the GDS
$(LEVEL_BUILD)/8_final.gds: $(KEYS)/8_final_gds.key
	@mkdir -p $(LOGS)
	$(call TIMED,8_final_gds) $(OPENROAD) $(FLOW_SCRIPTS)/gds.tcl $(call LOGGED,8_final_gds)

# -----------------------------------------------------------------------------
# Reports at placement
# -----------------------------------------------------------------------------

PLACE_REPORTS := $(foreach mode,$(TIMING_MODES),$(REPORTS)/4_place_timing_$(mode).txt) $(REPORTS)/4_place.png

reports: $(PLACE_REPORTS)

REPORT_SCRIPTS := $(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/shift_clocks.tcl

$(REPORTS)/4_place_timing_%.txt: $(LEVEL_BUILD)/4_place.odb $(REPORT_SCRIPTS) $(SDC_FILE)
	@mkdir -p $(LOGS)
	$(call TIMED,report_$*) env MODE=$* $(OPENROAD) $(FLOW_SCRIPTS)/report.tcl $(call LOGGED,4_place_timing_$*)

$(REPORTS)/4_place.png: $(LEVEL_BUILD)/4_place.odb $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/image.py
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_SCRIPTS)/image.tcl $(call LOGGED,4_place_image)

# -----------------------------------------------------------------------------
# Reports after the tree, at each repair corner
# -----------------------------------------------------------------------------

REPORT_STAGES := 5_cts 6_grt 7_route 8_final
CLOCK_STAGES  := 5_cts 6_grt 8_final
CLOCK_REPORTS := $(foreach stage,$(CLOCK_STAGES),$(REPORTS)/$(stage)_clock.txt)
STAGE_REPORTS := $(foreach stage,$(REPORT_STAGES),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(REPAIR_CORNERS), \
  $(REPORTS)/$(stage)_timing_$(mode)_$(corner).txt))) $(REPORTS)/8_final.png $(CLOCK_REPORTS)

stage-reports: $(STAGE_REPORTS)

define stage_report
$(REPORTS)/$(1)_timing_%_$(2).txt: $(LEVEL_BUILD)/$(1).odb $(REPORT_SCRIPTS) $(SDC_FILE)
	@mkdir -p $(LOGS)
	$$(call TIMED,report_$(1)_$$*_$(2)) env STAGE=$(1) MODE=$$* CORNERS=$(2) $(OPENROAD) $(FLOW_SCRIPTS)/report.tcl \
	  $$(call LOGGED,$(1)_timing_$$*_$(2))
endef
$(foreach stage,$(REPORT_STAGES),$(foreach corner,$(REPAIR_CORNERS),$(eval $(call stage_report,$(stage),$(corner)))))

$(REPORTS)/8_final.png: $(LEVEL_BUILD)/8_final.odb $(FLOW_SCRIPTS)/image.tcl $(FLOW_SCRIPTS)/image.py
	@mkdir -p $(LOGS)
	env STAGE=8_final $(OPENROAD) $(FLOW_SCRIPTS)/image.tcl $(call LOGGED,8_final_image)

# -----------------------------------------------------------------------------
# Clock arrival by sink kind
# -----------------------------------------------------------------------------

# At SS in the functional mode, on the parasitics of each stage: placement
# estimates at the tree, global routes after it, and the final stage's SPEF.
# The final stage writes no SPEF, so it is extracted here in a session of
# its own, with the rules that the ECO uses.
CLOCK_REPORT := env CORNERS=SS $(OPENROAD) $(FLOW_SCRIPTS)/clock_report.tcl
CLOCK_INPUTS := $(FLOW_SCRIPTS)/clock_report.tcl $(COMMON_SCRIPTS) $(SDC_FILE) $(SETTINGS)

$(LEVEL_BUILD)/8_final.spef: $(LEVEL_BUILD)/8_final.odb $(FLOW_SCRIPTS)/extract.tcl
	@mkdir -p $(LOGS)
	$(call TIMED,8_final_spef) env EXTRACT_ODB=$< EXTRACT_SPEF=$@ THREADS=$(FLOW_THREADS) \
	  EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -exit -no_init -no_splash $(FLOW_SCRIPTS)/extract.tcl $(call LOGGED,8_final_spef)

$(REPORTS)/5_cts_clock.txt $(REPORTS)/6_grt_clock.txt: $(REPORTS)/%_clock.txt: $(LEVEL_BUILD)/%.odb $(CLOCK_INPUTS)
	@mkdir -p $(LOGS)
	$(call TIMED,clock_$*) env STAGE=$* $(CLOCK_REPORT) $(call LOGGED,$*_clock)

$(REPORTS)/8_final_clock.txt: $(LEVEL_BUILD)/8_final.spef $(LEVEL_BUILD)/8_final.odb $(CLOCK_INPUTS)
	@mkdir -p $(LOGS)
	$(call TIMED,clock_8_final) env STAGE=8_final SPEF=$< $(CLOCK_REPORT) $(call LOGGED,8_final_clock)

# Each case must fail on the final stage, and with its own message
CLOCK_CASES := $(sort $(wildcard tests/cases/clock_report/rf_part/*.tcl))

clock-report-bad: $(LEVEL_BUILD)/8_final.spef $(LEVEL_BUILD)/8_final.odb
	@test -n "$(CLOCK_CASES)" || { echo "no clock report cases"; exit 1; }
	@for case in $(CLOCK_CASES); do \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  log=$(LOGS)/clock_report_$$(basename $$case .tcl).log; \
	  if env STAGE=8_final SPEF=$< CLOCK_REPORT_CASE=$$case REPORT=$(REPORTS)/8_final_clock_bad.txt \
	    $(CLOCK_REPORT) > $$log 2>&1; then \
	    echo "$$case: the report passed a bad input"; exit 1; \
	  fi; \
	  rm -f $(LOGS)/$$(basename $$case .tcl).spef $(REPORTS)/8_final_clock_bad.txt; \
	  grep -F -- "$$expected" $$log || { tail -5 $$log; echo "$$case: failed without '$$expected'"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

# -----------------------------------------------------------------------------
# Register clocks in shift
# -----------------------------------------------------------------------------

# The shift report with the clock gates as the SDC's constants have them,
# where the flip-flops behind the gates get no rising clock, must fail on
# those flip-flops
SHIFT_BAD_STAGE  ?= 4_place
SHIFT_BAD_LOG    := $(LOGS)/$(SHIFT_BAD_STAGE)_timing_shift_bad.log
SHIFT_BAD_REPORT := $(REPORTS)/$(SHIFT_BAD_STAGE)_timing_shift_bad.txt
SHIFT_BAD_ERROR  := register clock pins without their clock edge in shift

shift-report-bad: $(LEVEL_BUILD)/$(SHIFT_BAD_STAGE).odb
	@mkdir -p $(LOGS)
	@if env STAGE=$(SHIFT_BAD_STAGE) MODE=shift CLOCK_GATES=sdc TIMING_REPORT=$(SHIFT_BAD_REPORT) \
	    $(OPENROAD) $(FLOW_SCRIPTS)/report.tcl > $(SHIFT_BAD_LOG) 2>&1; then \
	  echo "shift-report-bad: the report passed with the clock gates closed"; exit 1; \
	fi
	@grep -q "$(SHIFT_BAD_ERROR)" $(SHIFT_BAD_LOG) || \
	  { tail -20 $(SHIFT_BAD_LOG); echo "shift-report-bad: failed without '$(SHIFT_BAD_ERROR)'"; exit 1; }
	@echo "shift-report-bad: fails as expected ($$(grep -o '[0-9]* $(SHIFT_BAD_ERROR)' $(SHIFT_BAD_LOG) | head -1))"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS      := $(LEVEL_BUILD)/views
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(TIMING_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

views: $(VIEW_FILES)

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef &: $(LEVEL_BUILD)/8_final.odb $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(LOGS)
	$(call TIMED,views_abstract) env VIEW=abstract $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl $(call LOGGED,views_abstract)

# One session a corner, so that no view takes another corner's delays
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP).spef $(FLOW_SCRIPTS)/views.tcl $(SDC_FILE)
	$(call TIMED,views_liberty_$*) env VIEW=liberty CORNERS=$* $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl $(call LOGGED,views_liberty_$*)

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP).spef $(FLOW_SCRIPTS)/views.tcl $(SDC_FILE)
	$(call TIMED,views_sdc_$*) env VIEW=sdc MODE=$* $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl $(call LOGGED,views_sdc_$*)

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

test-flow: place check-floorplan check-floorplan-bad shift-report-bad

FORCE:
