# -----------------------------------------------------------------------------
# rf_cluster.mk  Cluster top flow stages
# -----------------------------------------------------------------------------

RFC_FLOW    := flow/rf_cluster
RFC_OUT     := build/rf_cluster
RFC_LOGS    := $(RFC_OUT)/logs
RFC_VIEWS   := $(RFC_OUT)/views
RFC_THREADS ?= 7

# The top's stages time the partitions by the partition's hand-off views,
# written from its final database with its extracted parasitics, one
# session a corner: the views that sign-off, flat timing and chip
# integration read. Views of the global-route database read core_clk hold
# at FF 15 ps worse than these (-21.1 ps against sign-off's -6.3 ps), and
# the top's hold margins were set against that model.
RFC_PART_VIEWS  ?= build/rf_part/views
RFC_PART_LEF    ?= $(RFC_PART_VIEWS)/rf_part.lef
RFC_PART_LIB    ?= $(RFC_PART_VIEWS)/rf_part_SS.lib
RFC_PART_LIB_TT ?= $(RFC_PART_VIEWS)/rf_part_TT.lib
RFC_PART_LIB_FF ?= $(RFC_PART_VIEWS)/rf_part_FF.lib

RFC_SETTINGS := $(RFC_FLOW)/settings.tcl
RFC_MODES    := func mbist shift
RFC_TIMING   := $(foreach mode,$(RFC_MODES),$(RFC_OUT)/reports/4_place_timing_$(mode).txt)
RFC_RTL       = $(sort $(wildcard rtl/common/*.sv rtl/part/*.sv rtl/cluster/*.sv))

RFC_ENV = SETTINGS=$(RFC_SETTINGS) LEVEL_BUILD=$(RFC_OUT) THREADS=$(RFC_THREADS) \
          PART_LEF=$(RFC_PART_LEF) PART_LIB=$(RFC_PART_LIB) TMPDIR=/tmp
RFC_OPENROAD = openroad -no_init -no_splash -threads $(RFC_THREADS) -exit

.PHONY: rf_cluster-synth rf_cluster-views rf_cluster-floorplan rf_cluster-pdn \
        rf_cluster-place rf_cluster-ir rf_cluster-bumps rf_cluster-clean FORCE

rf_cluster-synth:     $(RFC_OUT)/1_synth.v
rf_cluster-views:     $(RFC_PART_LEF) $(RFC_PART_LIB) $(RFC_PART_LIB_TT) $(RFC_PART_LIB_FF)
rf_cluster-floorplan: $(RFC_OUT)/2_floorplan.odb
rf_cluster-pdn:       $(RFC_OUT)/3_pdn.odb
rf_cluster-place:     $(RFC_OUT)/4_place.odb $(RFC_TIMING)
rf_cluster-ir:        $(RFC_OUT)/reports/ir.txt
rf_cluster-bumps:     $(RFC_FLOW)/bumps.csv

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and not of time.
define rfc_stamp
	@mkdir -p $(RFC_LOGS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log and wall time
define rfc_run
	@mkdir -p $(RFC_LOGS) $(RFC_OUT)/reports
	@echo "rf_cluster: $(1)"
	@start=$$(date +%s); \
	$(2) > $(RFC_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(RFC_LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(RFC_LOGS)/$(1).log; exit $$status; fi
endef

$(RFC_OUT)/1_synth.sha: FORCE
	$(call rfc_stamp,$(RFC_RTL) $(RFC_FLOW)/synth.tcl flow/scripts/libraries.tcl $(RFC_SETTINGS))

$(RFC_OUT)/2_floorplan.sha: $(RFC_OUT)/1_synth.v $(RFC_PART_LEF) FORCE
	$(call rfc_stamp,$(RFC_OUT)/1_synth.v $(RFC_PART_LEF) $(RFC_FLOW)/floorplan.tcl $(RFC_SETTINGS))

$(RFC_OUT)/3_pdn.sha: $(RFC_OUT)/2_floorplan.odb FORCE
	$(call rfc_stamp,$(RFC_OUT)/2_floorplan.odb $(RFC_FLOW)/pdn.tcl $(RFC_SETTINGS))

$(RFC_OUT)/4_place.sha: $(RFC_OUT)/3_pdn.odb $(RFC_PART_LIB) FORCE
	$(call rfc_stamp,$(RFC_OUT)/3_pdn.odb $(RFC_PART_LIB) constraints/rf_cluster.sdc \
	  $(RFC_FLOW)/place.tcl $(RFC_SETTINGS))

$(RFC_OUT)/ir.sha: $(RFC_OUT)/4_place.odb FORCE
	$(call rfc_stamp,$(RFC_OUT)/4_place.odb $(RFC_FLOW)/bumps.csv $(RFC_FLOW)/ir.tcl $(RFC_SETTINGS))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(RFC_FLOW)/bumps.csv: $(RFC_FLOW)/make_bumps.tcl $(RFC_SETTINGS)
	tclsh $(RFC_FLOW)/make_bumps.tcl $@

$(RFC_OUT)/1_synth.v: $(RFC_OUT)/1_synth.sha
	$(call rfc_run,1_synth,$(RFC_ENV) yosys -c $(RFC_FLOW)/synth.tcl)

$(RFC_OUT)/2_floorplan.odb: $(RFC_OUT)/2_floorplan.sha
	$(call rfc_run,2_floorplan,$(RFC_ENV) $(RFC_OPENROAD) $(RFC_FLOW)/floorplan.tcl)

$(RFC_OUT)/3_pdn.odb: $(RFC_OUT)/3_pdn.sha
	$(call rfc_run,3_pdn,$(RFC_ENV) $(RFC_OPENROAD) $(RFC_FLOW)/pdn.tcl)

$(RFC_OUT)/4_place.odb: $(RFC_OUT)/4_place.sha
	$(call rfc_run,4_place,$(RFC_ENV) $(RFC_OPENROAD) $(RFC_FLOW)/place.tcl)

$(RFC_OUT)/reports/4_place_timing_%.txt: $(RFC_OUT)/4_place.odb $(RFC_PART_LIB) $(RFC_FLOW)/timing.tcl \
  flow/scripts/shift_clocks.tcl constraints/rf_cluster.sdc $(RFC_SETTINGS)
	$(call rfc_run,timing_$*,$(RFC_ENV) MODE=$* $(RFC_OPENROAD) $(RFC_FLOW)/timing.tcl)

$(RFC_OUT)/reports/ir.txt: $(RFC_OUT)/ir.sha
	$(call rfc_run,ir,$(RFC_ENV) $(RFC_OPENROAD) $(RFC_FLOW)/ir.tcl)

rf_cluster-clean:
	rm -rf $(RFC_OUT)/*

# Sign-off feed points on the M9 straps under each bump, regenerated when the
# bump map or the grid changes
.PHONY: rf_cluster-sources
rf_cluster-sources: $(RFC_OUT)/3_pdn.odb $(RFC_FLOW)/bumps.csv
	$(RFC_ENV) OUTPUT=signoff/rf_cluster.sources.toml $(RFC_OPENROAD) $(RFC_FLOW)/sources.tcl

# -----------------------------------------------------------------------------
# Clock trees to GDS
# -----------------------------------------------------------------------------

# The late stages repair at SS and FF, so they take the partition's fast view
# as well. The partition's GDS is merged when it exists.
RFC_PART_GDS    ?= build/rf_part/8_final.gds

# Detailed routing takes most of the top's time, so the late stages run at
# a thread count of their own (results repeat at a fixed count)
RFC_LATE_THREADS ?= 12
RFC_LATE_ENV = $(RFC_ENV) THREADS=$(RFC_LATE_THREADS) PART_LIB_FF=$(RFC_PART_LIB_FF) PYTHON_EXE=$(or $(PYTHON_EXE),python3)
RFC_LATE_OPENROAD = openroad -no_init -no_splash -threads $(RFC_LATE_THREADS) -exit
RFC_SESSION = $(RFC_FLOW)/session.tcl $(RFC_FLOW)/backend.tcl $(RFC_SETTINGS) flow/scripts/libraries.tcl


.PHONY: rf_cluster-cts rf_cluster-grt rf_cluster-route rf_cluster-eco rf_cluster-final rf_cluster-insertion \
        rf_cluster-insertion-bad rf_cluster-clock-report-bad

RFC_CLOCK_STAGES  := 5_cts 6_grt 8_final
RFC_CLOCK_REPORTS := $(foreach stage,$(RFC_CLOCK_STAGES),$(RFC_OUT)/reports/$(stage)_clock.txt)

rf_cluster-cts:   $(RFC_OUT)/5_cts.odb
rf_cluster-grt:   $(RFC_OUT)/6_grt.odb
rf_cluster-route: $(RFC_OUT)/7_route.odb
rf_cluster-eco:   $(RFC_OUT)/7_eco.odb
rf_cluster-final: $(RFC_OUT)/8_final.gds $(RFC_CLOCK_REPORTS)

$(RFC_OUT)/5_cts.sha: $(RFC_OUT)/4_place.odb $(RFC_PART_LIB) $(RFC_PART_LIB_FF) FORCE
	$(call rfc_stamp,$(RFC_OUT)/4_place.odb $(RFC_PART_LIB) $(RFC_PART_LIB_FF) constraints/rf_cluster.sdc \
	  $(RFC_FLOW)/cts.tcl $(RFC_SESSION))

$(RFC_OUT)/6_grt.sha: $(RFC_OUT)/5_cts.odb FORCE
	$(call rfc_stamp,$(RFC_OUT)/5_cts.odb $(RFC_PART_LIB) $(RFC_PART_LIB_FF) constraints/rf_cluster.sdc \
	  $(RFC_FLOW)/grt.tcl $(RFC_SESSION))

$(RFC_OUT)/7_route.sha: $(RFC_OUT)/6_grt.odb FORCE
	$(call rfc_stamp,$(RFC_OUT)/6_grt.odb $(RFC_FLOW)/route.tcl $(RFC_SESSION))

$(RFC_OUT)/7_eco.sha: $(RFC_OUT)/7_route.odb FORCE
	$(call rfc_stamp,$(RFC_OUT)/7_route.odb $(RFC_PART_LIB) $(RFC_PART_LIB_FF) constraints/rf_cluster.sdc \
	  $(RFC_FLOW)/eco.tcl flow/scripts/eco_steps.tcl flow/scripts/extract.tcl $(RFC_SESSION))

# The final stage reads the ECO database. The detailed route ends clean, and
# the ECO repairs what the extracted parasitics show: on the release rebuild,
# one pin 2.8 ps over the slew limit, mended by 2 buffers and an incremental
# route of 4 nets (run rf_cluster_release).
RFC_FINAL_INPUT ?= 7_eco

$(RFC_OUT)/8_final.sha: $(RFC_OUT)/$(RFC_FINAL_INPUT).odb FORCE
	$(call rfc_stamp,$(RFC_OUT)/$(RFC_FINAL_INPUT).odb $(RFC_PART_LIB) $(RFC_PART_LIB_FF) constraints/rf_cluster.sdc \
	  $(RFC_FLOW)/final.tcl $(RFC_SESSION))

$(RFC_OUT)/8_final_gds.sha: $(RFC_OUT)/8_final.odb FORCE
	$(call rfc_stamp,$(RFC_OUT)/8_final.odb $(RFC_PART_LEF) $(wildcard $(RFC_PART_GDS)) $(RFC_FLOW)/gds.tcl \
	  flow/scripts/gds.py $(RFC_FLOW)/image.py $(RFC_SETTINGS))

$(RFC_OUT)/5_cts.odb: $(RFC_OUT)/5_cts.sha
	$(call rfc_run,5_cts,$(RFC_LATE_ENV) $(RFC_LATE_OPENROAD) $(RFC_FLOW)/cts.tcl)

$(RFC_OUT)/6_grt.odb: $(RFC_OUT)/6_grt.sha
	$(call rfc_run,6_grt,$(RFC_LATE_ENV) $(RFC_LATE_OPENROAD) $(RFC_FLOW)/grt.tcl)

$(RFC_OUT)/7_route.odb: $(RFC_OUT)/7_route.sha
	$(call rfc_run,7_route,$(RFC_LATE_ENV) $(RFC_LATE_OPENROAD) $(RFC_FLOW)/route.tcl)

$(RFC_OUT)/7_eco.odb: $(RFC_OUT)/7_eco.sha
	$(call rfc_run,7_eco,$(RFC_LATE_ENV) $(RFC_LATE_OPENROAD) $(RFC_FLOW)/eco.tcl)

$(RFC_OUT)/8_final.odb: $(RFC_OUT)/8_final.sha
	$(call rfc_run,8_final,$(RFC_LATE_ENV) FINAL_INPUT=$(RFC_FINAL_INPUT) $(RFC_LATE_OPENROAD) $(RFC_FLOW)/final.tcl)

$(RFC_OUT)/8_final.gds: $(RFC_OUT)/8_final_gds.sha
	$(call rfc_run,8_final_gds,$(RFC_LATE_ENV) PART_GDS=$(RFC_PART_GDS) $(RFC_LATE_OPENROAD) $(RFC_FLOW)/gds.tcl)

# -----------------------------------------------------------------------------
# Clock arrival at the partitions
# -----------------------------------------------------------------------------

# At SS in the functional mode, on placement estimates at the tree, global
# routes after it and the final stage's SPEF. The partitions are timed by
# the same view as the stages. With the partition's final view, whose
# core_clk pin is 1.6 fF lighter, the final pins read up to 1.7 ps earlier.
RFC_CLOCK_PART_LIB ?= $(RFC_PART_LIB)
RFC_CLOCK_REPORT    = $(RFC_LATE_ENV) PART_LIB=$(RFC_CLOCK_PART_LIB) $(RFC_LATE_OPENROAD) $(RFC_FLOW)/clock_report.tcl
RFC_CLOCK_INPUTS   := $(RFC_FLOW)/clock_report.tcl $(RFC_FLOW)/backend.tcl $(RFC_SETTINGS) flow/scripts/libraries.tcl \
                      constraints/rf_cluster.sdc

$(RFC_OUT)/reports/5_cts_clock.txt $(RFC_OUT)/reports/6_grt_clock.txt: $(RFC_OUT)/reports/%_clock.txt: \
  $(RFC_OUT)/%.odb $(RFC_CLOCK_PART_LIB) $(RFC_CLOCK_INPUTS)
	$(call rfc_run,$*_clock,STAGE=$* $(RFC_CLOCK_REPORT))

# The final stage writes its SPEF beside its database
$(RFC_OUT)/reports/8_final_clock.txt: $(RFC_OUT)/8_final.odb $(RFC_CLOCK_PART_LIB) $(RFC_CLOCK_INPUTS)
	$(call rfc_run,8_final_clock,STAGE=8_final SPEF=$(RFC_OUT)/8_final.spef $(RFC_CLOCK_REPORT))

# Each case must fail on the final stage, and with its own message
RFC_CLOCK_CASES := $(sort $(wildcard tests/cases/clock_report/rf_cluster/*.tcl))

rf_cluster-clock-report-bad: $(RFC_OUT)/8_final.odb $(RFC_CLOCK_PART_LIB)
	@test -n "$(RFC_CLOCK_CASES)" || { echo "no clock report cases"; exit 1; }
	@mkdir -p $(RFC_LOGS) $(RFC_OUT)/reports
	@for case in $(RFC_CLOCK_CASES); do \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  log=$(RFC_LOGS)/clock_report_$$(basename $$case .tcl).log; \
	  if STAGE=8_final SPEF=$(RFC_OUT)/8_final.spef CLOCK_REPORT_CASE=$$case \
	    REPORT=$(RFC_OUT)/reports/8_final_clock_bad.txt $(RFC_CLOCK_REPORT) > $$log 2>&1; then \
	    echo "$$case: the report passed a bad input"; exit 1; \
	  fi; \
	  rm -f $(RFC_LOGS)/$$(basename $$case .tcl).spef $(RFC_OUT)/reports/8_final_clock_bad.txt; \
	  grep -F -- "$$expected" $$log || { tail -5 $$log; echo "$$case: failed without '$$expected'"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

# -----------------------------------------------------------------------------
# Final timing by mode
# -----------------------------------------------------------------------------

# Each mode at SS and FF on the final stage's SPEF, with the partitions
# timed by the views of their final database, as in the hand-off
RFC_FINAL_CORNERS := SS FF
RFC_FINAL_PART    ?= $(RFC_PART_VIEWS)
RFC_FINAL_TIMING  := $(foreach mode,$(RFC_MODES),$(foreach corner,$(RFC_FINAL_CORNERS), \
                       $(RFC_OUT)/reports/8_final_timing_$(mode)_$(corner).txt))

.PHONY: rf_cluster-final-timing

rf_cluster-final-timing: $(RFC_FINAL_TIMING)

define rfc_final_timing
$(RFC_OUT)/reports/8_final_timing_%_$(1).txt: $(RFC_OUT)/8_final.odb $(RFC_OUT)/8_final.spef \
  $(RFC_FINAL_PART)/rf_part_$(1).lib $(RFC_FLOW)/timing.tcl flow/scripts/shift_clocks.tcl \
  constraints/rf_cluster.sdc $(RFC_SETTINGS)
	$$(call rfc_run,final_timing_$$*_$(1),$(RFC_ENV) STAGE=8_final CORNER=$(1) MODE=$$* \
	  SPEF=$(RFC_OUT)/8_final.spef PART_LIB=$(RFC_FINAL_PART)/rf_part_$(1).lib $(RFC_OPENROAD) $(RFC_FLOW)/timing.tcl)
endef
$(foreach corner,$(RFC_FINAL_CORNERS),$(eval $(call rfc_final_timing,$(corner))))

# -----------------------------------------------------------------------------
# Core clock insertion and skew from the corner pin
# -----------------------------------------------------------------------------

# Measured on the latest database of the top, against the specification's
# limits. The bad runs set the insertion limit below any real tree, and time
# the final database on this session's own extraction, which leaves clock
# nets without parasitics; both must fail.
RFC_INSERTION_ODB ?= $(firstword $(wildcard $(RFC_OUT)/8_final.odb $(RFC_OUT)/7_route.odb \
                       $(RFC_OUT)/6_grt.odb) $(RFC_OUT)/5_cts.odb)
RFC_INSERTION_LIMIT_PS ?= 595
RFC_SKEW_LIMIT_PS      ?= 100
# The final database is timed on the final stage's SPEF
RFC_INSERTION_SPEF ?= $(if $(filter %/8_final.odb,$(RFC_INSERTION_ODB)),$(RFC_OUT)/8_final.spef)
RFC_INSERTION = $(RFC_LATE_ENV) ODB=$(RFC_INSERTION_ODB) SPEF=$(RFC_INSERTION_SPEF) SKEW_LIMIT_PS=$(RFC_SKEW_LIMIT_PS)

rf_cluster-insertion: $(RFC_INSERTION_ODB) $(RFC_PART_LIB)
	$(call rfc_run,insertion,$(RFC_INSERTION) INSERTION_LIMIT_PS=$(RFC_INSERTION_LIMIT_PS) \
	  REPORT=$(RFC_OUT)/reports/clock_insertion.txt $(RFC_LATE_OPENROAD) scripts/clock_insertion.tcl)
	@tail -3 $(RFC_OUT)/reports/clock_insertion.txt

rf_cluster-insertion-bad: $(RFC_INSERTION_ODB) $(RFC_PART_LIB)
	@mkdir -p $(RFC_LOGS) $(RFC_OUT)/reports
	! $(RFC_INSERTION) INSERTION_LIMIT_PS=100 REPORT=$(RFC_OUT)/reports/clock_insertion_bad.txt \
	  $(RFC_LATE_OPENROAD) scripts/clock_insertion.tcl > $(RFC_LOGS)/insertion_bad.log 2>&1
	grep -q "CLOCK INSERTION FAIL" $(RFC_LOGS)/insertion_bad.log
	! $(RFC_LATE_ENV) ODB=$(RFC_INSERTION_ODB) SPEF= INSERTION_LIMIT_PS=$(RFC_INSERTION_LIMIT_PS) \
	  SKEW_LIMIT_PS=$(RFC_SKEW_LIMIT_PS) REPORT=$(RFC_OUT)/reports/clock_insertion_bad.txt \
	  $(RFC_LATE_OPENROAD) scripts/clock_insertion.tcl > $(RFC_LOGS)/insertion_bad_rc.log 2>&1
	grep -q "drivers without parasitics" $(RFC_LOGS)/insertion_bad_rc.log

# -----------------------------------------------------------------------------
# Hand-off views of the top
# -----------------------------------------------------------------------------

# Written from the final database into a folder of their own. The partitions
# are timed by the partition's hand-off Liberty of the same corner. The constraints are
# written at SS and FF, the corners of the top's own timing.
RFC_HANDOFF          := $(RFC_OUT)/handoff
RFC_HANDOFF_ODB      ?= $(RFC_OUT)/8_final.odb
RFC_HANDOFF_PART     ?= $(RFC_PART_VIEWS)
RFC_HANDOFF_CORNERS  := SS TT FF
RFC_HANDOFF_THREADS  := 2
RFC_HANDOFF_SCRIPTS  := $(RFC_FLOW)/handoff.tcl $(RFC_FLOW)/backend.tcl $(RFC_SETTINGS) flow/scripts/libraries.tcl
RFC_HANDOFF_ABSTRACT := $(RFC_HANDOFF)/rf_cluster.lef $(RFC_HANDOFF)/rf_cluster.v $(RFC_HANDOFF)/rf_cluster.spef
RFC_HANDOFF_LIBS     := $(foreach corner,$(RFC_HANDOFF_CORNERS),$(RFC_HANDOFF)/rf_cluster_$(corner).lib)
RFC_HANDOFF_SDCS     := $(foreach mode,$(RFC_MODES),$(RFC_HANDOFF)/rf_cluster_$(mode).sdc)
RFC_HANDOFF_VIEWS    := $(RFC_HANDOFF_ABSTRACT) $(RFC_HANDOFF_LIBS) $(RFC_HANDOFF_SDCS)

RFC_HANDOFF_ENV = SETTINGS=$(RFC_SETTINGS) LEVEL_BUILD=$(RFC_OUT) THREADS=$(RFC_HANDOFF_THREADS) TMPDIR=/tmp \
                  ODB=$(RFC_HANDOFF_ODB) HANDOFF=$(RFC_HANDOFF) PART_VIEWS=$(RFC_HANDOFF_PART)
RFC_HANDOFF_RUN = $(RFC_HANDOFF_ENV) openroad -no_init -no_splash -threads $(RFC_HANDOFF_THREADS) \
                  -exit $(RFC_FLOW)/handoff.tcl

.PHONY: rf_cluster-handoff rf_cluster-handoff-check rf_cluster-handoff-check-bad

rf_cluster-handoff: $(RFC_HANDOFF_VIEWS)

$(RFC_OUT)/handoff_abstract.sha: $(RFC_HANDOFF_ODB) FORCE
	$(call rfc_stamp,$(RFC_HANDOFF_ODB) $(RFC_HANDOFF_SCRIPTS))

$(RFC_HANDOFF_CORNERS:%=$(RFC_OUT)/handoff_liberty_%.sha): $(RFC_OUT)/handoff_liberty_%.sha: \
  $(RFC_HANDOFF)/rf_cluster.spef $(RFC_HANDOFF_PART)/rf_part_%.lib FORCE
	$(call rfc_stamp,$(RFC_HANDOFF_ODB) $(RFC_HANDOFF)/rf_cluster.spef $(RFC_HANDOFF_PART)/rf_part_$*.lib \
	  constraints/rf_cluster.sdc $(RFC_HANDOFF_SCRIPTS))

$(RFC_MODES:%=$(RFC_OUT)/handoff_sdc_%.sha): $(RFC_OUT)/handoff_sdc_%.sha: $(RFC_HANDOFF_ODB) \
  $(RFC_HANDOFF_PART)/rf_part_SS.lib $(RFC_HANDOFF_PART)/rf_part_FF.lib FORCE
	$(call rfc_stamp,$(RFC_HANDOFF_ODB) $(RFC_HANDOFF_PART)/rf_part_SS.lib $(RFC_HANDOFF_PART)/rf_part_FF.lib \
	  constraints/rf_cluster.sdc $(RFC_HANDOFF_SCRIPTS))

$(RFC_HANDOFF_ABSTRACT) &: $(RFC_OUT)/handoff_abstract.sha
	$(call rfc_run,handoff_abstract,VIEW=abstract $(RFC_HANDOFF_RUN))

# One session a corner, so that no view takes another corner's delays
$(RFC_HANDOFF_LIBS): $(RFC_HANDOFF)/rf_cluster_%.lib: $(RFC_OUT)/handoff_liberty_%.sha
	$(call rfc_run,handoff_liberty_$*,VIEW=liberty CORNER=$* $(RFC_HANDOFF_RUN))

$(RFC_HANDOFF_SDCS): $(RFC_HANDOFF)/rf_cluster_%.sdc: $(RFC_OUT)/handoff_sdc_%.sha
	$(call rfc_run,handoff_sdc_$*,VIEW=sdc MODE=$* $(RFC_HANDOFF_RUN))

# Each bad case edits the views in memory and must make the check fail with
# the message on its Expect line
RFC_HANDOFF_CHECK := tclsh scripts/check_handoff.tcl $(RFC_HANDOFF) rf_cluster
RFC_HANDOFF_CASES := $(sort $(wildcard tests/cases/check_handoff/*.tcl))

rf_cluster-handoff-check: $(RFC_HANDOFF_VIEWS)
	$(RFC_HANDOFF_CHECK)

rf_cluster-handoff-check-bad: $(RFC_HANDOFF_VIEWS)
	@test -n "$(RFC_HANDOFF_CASES)" || { echo "no hand-off cases"; exit 1; }
	@mkdir -p $(RFC_LOGS)
	@for case in $(RFC_HANDOFF_CASES); do \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  log=$(RFC_LOGS)/handoff_check_$$(basename $$case .tcl).log; \
	  if $(RFC_HANDOFF_CHECK) $$case > $$log 2>&1; then \
	    cat $$log; echo "$$case: the check passed a bad view"; exit 1; \
	  fi; \
	  grep -F -- "$$expected" $$log || { tail -20 $$log; echo "$$case: failed without '$$expected'"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done
