# -----------------------------------------------------------------------------
# eco.mk  Functional ECO 1 of the top: sources, synthesis, stage, checks
# -----------------------------------------------------------------------------

ECO1_OUT     := build/rf_cluster_eco1
ECO1_SRC     := $(ECO1_OUT)/src
ECO1_PATCHES := $(sort $(wildcard eco/rf_cluster_eco1_*.patch))
ECO1_INPUTS   = $(sort $(wildcard rtl/*/*.sv tb/*/*.sv tb/*/*.svh tb/*/*.sh)) $(ECO1_PATCHES)

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/applied

# -----------------------------------------------------------------------------
# Patched copies of the release's RTL and benches
# -----------------------------------------------------------------------------

# The release's rtl/ and tb/ stay as they are, so that make still rebuilds
# its databases; the ECO's changes are applied to copies.
$(ECO1_OUT)/src.sha: FORCE
	@mkdir -p $(ECO1_OUT)
	@sha256sum $(ECO1_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/applied: $(ECO1_OUT)/src.sha
	@test -n "$(ECO1_PATCHES)" || { echo "eco1-src: no patches in eco/"; exit 1; }
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	ln -s $(CURDIR)/macros $(ECO1_SRC)/macros
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	@touch $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL and the comparison of the two syntheses
# -----------------------------------------------------------------------------

ECO1_RELEASE  := build/rf_cluster
ECO1_SETTINGS := flow/rf_cluster/settings.tcl
ECO1_SYNTH    := flow/rf_cluster/synth.tcl flow/scripts/libraries.tcl $(ECO1_SETTINGS)
ECO1_FLOW     := flow/rf_cluster_eco1
ECO1_LOGS     := $(ECO1_OUT)/logs

# The ECO's new registers by RTL name; any other register of the changed
# synthesis that matches no release register stops the comparison
ECO1_NEW_REGISTERS := u_cfg_regs.credit_stall* u_push_spine.armed*

define eco1_stamp
	@mkdir -p $(ECO1_LOGS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define eco1_run
	@mkdir -p $(ECO1_LOGS)
	@echo "rf_cluster_eco1: $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(ECO1_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO1_LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO1_LOGS)/$(1).log; exit $$status; fi
endef

.PHONY: eco1-synth eco1-compare eco1-compare-bad

eco1-synth:   $(ECO1_OUT)/1_synth.v
eco1-compare: $(ECO1_OUT)/compare/cones.json

$(ECO1_OUT)/1_synth.sha: $(ECO1_SRC)/applied FORCE
	$(call eco1_stamp,$(sort $(wildcard $(ECO1_SRC)/rtl/*/*.sv)) $(ECO1_SYNTH))

# The release's script and settings, run in the patched copy
$(ECO1_OUT)/1_synth.v: $(ECO1_OUT)/1_synth.sha
	$(call eco1_run,1_synth,cd $(ECO1_SRC) && ln -sfn $(CURDIR)/flow flow && \
	  SETTINGS=$(CURDIR)/$(ECO1_SETTINGS) LEVEL_BUILD=$(CURDIR)/$(ECO1_OUT) yosys -c flow/rf_cluster/synth.tcl)

# Both syntheses again with their registers' names. Each must give the
# netlist that it names: the release's database was built from the first,
# and the ECO's reference is the second.
$(ECO1_OUT)/release/names/netlist.json: $(ECO1_RELEASE)/1_synth.v $(ECO1_FLOW)/register_names.tcl $(ECO1_SYNTH)
	$(call eco1_run,names_release,NAMES_DIR=$(ECO1_OUT)/release/names SETTINGS=$(ECO1_SETTINGS) \
	  LEVEL_BUILD=$(ECO1_OUT)/release yosys -c $(ECO1_FLOW)/register_names.tcl)
	cmp $(ECO1_OUT)/release/1_synth.v $(ECO1_RELEASE)/1_synth.v

$(ECO1_OUT)/eco/names/netlist.json: $(ECO1_OUT)/1_synth.v $(ECO1_FLOW)/register_names.tcl
	$(call eco1_run,names_eco,cd $(ECO1_SRC) && NAMES_DIR=$(CURDIR)/$(ECO1_OUT)/eco/names \
	  SETTINGS=$(CURDIR)/$(ECO1_SETTINGS) LEVEL_BUILD=$(CURDIR)/$(ECO1_OUT)/eco yosys -c flow/rf_cluster_eco1/register_names.tcl)
	cmp $(ECO1_OUT)/eco/1_synth.v $(ECO1_OUT)/1_synth.v

# Functional models of every cell the netlists use, at the synthesis corner
ECO1_LIBERTY = $(filter-out %_SLVT_%,$(wildcard $(ECO1_OUT)/release/kit/*_SS_*.lib)) \
  $(foreach flavour,LVT RVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib))

# A cone reuses a release net only where the start database still has its
# driver with the same function: repair removed some buffers and resized
# gates
ECO1_START := $(ECO1_RELEASE)/8_final.odb

$(ECO1_OUT)/start/cells.txt: $(ECO1_START) $(ECO1_FLOW)/start_cells.tcl
	@mkdir -p $(dir $@)
	$(call eco1_run,start_cells,START_DB=$(ECO1_START) OUTPUT=$@ openroad -no_init -no_splash -exit $(ECO1_FLOW)/start_cells.tcl)

$(ECO1_OUT)/compare/cones.json: $(ECO1_OUT)/release/names/netlist.json $(ECO1_OUT)/eco/names/netlist.json \
  $(ECO1_OUT)/start/cells.txt $(ECO1_FLOW)/compare.py
	$(call eco1_run,compare,python3 $(ECO1_FLOW)/compare.py --release $(ECO1_OUT)/release --eco $(ECO1_OUT)/eco \
	  --start-cells $(ECO1_OUT)/start/cells.txt --liberty $(ECO1_LIBERTY) --new $(ECO1_NEW_REGISTERS) \
	  --out $(ECO1_OUT)/compare)
	@cat $(ECO1_OUT)/compare/summary.txt

# -----------------------------------------------------------------------------
# ECO stages on the release's final top database
# -----------------------------------------------------------------------------

ECO1_ENV      = $(RFC_LATE_ENV) LEVEL_BUILD=$(ECO1_OUT)
ECO1_INPUTS_LATE = $(RFC_PART_LIB) $(RFC_PART_LIB_FF) constraints/rf_cluster.sdc $(RFC_SESSION) flow/scripts/eco_steps.tcl

.PHONY: eco1-change eco1-route eco1-final

eco1-change: $(ECO1_OUT)/6_change.odb
eco1-route:  $(ECO1_OUT)/7_eco.odb
eco1-final:  $(ECO1_OUT)/8_final.gds

$(ECO1_OUT)/6_change.sha: $(ECO1_START) $(ECO1_OUT)/compare/cones.json FORCE
	$(call eco1_stamp,$(ECO1_START) $(ECO1_OUT)/compare/cones.json $(ECO1_FLOW)/change.tcl $(ECO1_INPUTS_LATE))

$(ECO1_OUT)/6_change.odb: $(ECO1_OUT)/6_change.sha
	$(call eco1_run,6_change,$(ECO1_ENV) START_DB=$(ECO1_START) CONES=$(ECO1_OUT)/compare/cones.json \
	  $(RFC_LATE_OPENROAD) $(ECO1_FLOW)/change.tcl)

$(ECO1_OUT)/7_eco.sha: $(ECO1_OUT)/6_change.odb FORCE
	$(call eco1_stamp,$(ECO1_OUT)/6_change.odb $(ECO1_FLOW)/route.tcl $(ECO1_INPUTS_LATE))

$(ECO1_OUT)/7_eco.odb: $(ECO1_OUT)/7_eco.sha
	$(call eco1_run,7_eco,$(ECO1_ENV) $(RFC_LATE_OPENROAD) $(ECO1_FLOW)/route.tcl)

# Fill, extraction, final timing and the netlist by the release's final
# stage, and GDS by its GDS stage
$(ECO1_OUT)/8_final.sha: $(ECO1_OUT)/7_eco.odb FORCE
	$(call eco1_stamp,$(ECO1_OUT)/7_eco.odb $(RFC_FLOW)/final.tcl $(ECO1_INPUTS_LATE))

$(ECO1_OUT)/8_final.odb: $(ECO1_OUT)/8_final.sha
	$(call eco1_run,8_final,$(ECO1_ENV) FINAL_INPUT=7_eco $(RFC_LATE_OPENROAD) $(RFC_FLOW)/final.tcl)

$(ECO1_OUT)/8_final_gds.sha: $(ECO1_OUT)/8_final.odb FORCE
	$(call eco1_stamp,$(ECO1_OUT)/8_final.odb $(RFC_PART_LEF) $(wildcard $(RFC_PART_GDS)) $(RFC_FLOW)/gds.tcl \
	  flow/scripts/gds.py $(RFC_FLOW)/image.py $(RFC_SETTINGS))

$(ECO1_OUT)/8_final.gds: $(ECO1_OUT)/8_final_gds.sha
	$(call eco1_run,8_final_gds,$(ECO1_ENV) PART_GDS=$(RFC_PART_GDS) $(RFC_LATE_OPENROAD) $(RFC_FLOW)/gds.tcl)

# Each case edits the changed synthesis's register names and must stop the
# comparison with the message on its Expect line
ECO1_COMPARE_CASES := $(sort $(wildcard tests/cases/eco_compare/*))

eco1-compare-bad: $(ECO1_OUT)/release/names/netlist.json $(ECO1_OUT)/eco/names/netlist.json $(ECO1_OUT)/start/cells.txt
	@test -n "$(ECO1_COMPARE_CASES)" || { echo "no comparison cases"; exit 1; }
	@for case in $(ECO1_COMPARE_CASES); do \
	  name=$$(basename $$case | sed 's/\..*//'); work=$(ECO1_OUT)/compare_bad/$$name; \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work/eco/names; \
	  cp $(ECO1_OUT)/eco/1_synth.v $$work/eco/; cp $(ECO1_OUT)/eco/names/*.json $(ECO1_OUT)/eco/names/*.v $$work/eco/names/; \
	  case $$case in \
	    *.sed) sed -i -f $$case $$work/eco/names/generic.json;; \
	    *.py) python3 $$case $$work/eco/names/generic.json;; \
	  esac; \
	  ! cmp -s $$work/eco/names/generic.json $(ECO1_OUT)/eco/names/generic.json || { echo "$$case: changed nothing"; exit 1; }; \
	  if python3 $(ECO1_FLOW)/compare.py --release $(ECO1_OUT)/release --eco $$work/eco \
	    --start-cells $(ECO1_OUT)/start/cells.txt --liberty $(ECO1_LIBERTY) \
	    --new $(ECO1_NEW_REGISTERS) --out $$work/out > $$work/compare.log 2>&1; then \
	    echo "$$case: the comparison passed a bad input"; exit 1; \
	  fi; \
	  grep -F -- "$$expected" $$work/compare.log | head -2 || { tail -5 $$work/compare.log; echo "$$case: failed without '$$expected'"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

# -----------------------------------------------------------------------------
# Hand-off views of the ECO top
# -----------------------------------------------------------------------------

# By the release's hand-off script, from the ECO's final database, with the
# partitions timed by the release partition's views
ECO1_HANDOFF      := $(ECO1_OUT)/handoff
ECO1_HANDOFF_ENV   = SETTINGS=$(RFC_SETTINGS) LEVEL_BUILD=$(ECO1_OUT) THREADS=$(RFC_HANDOFF_THREADS) TMPDIR=/tmp \
                     ODB=$(ECO1_OUT)/8_final.odb HANDOFF=$(ECO1_HANDOFF) PART_VIEWS=$(RFC_HANDOFF_PART)
ECO1_HANDOFF_RUN   = $(ECO1_HANDOFF_ENV) openroad -no_init -no_splash -threads $(RFC_HANDOFF_THREADS) \
                     -exit $(RFC_FLOW)/handoff.tcl
ECO1_HANDOFF_ABSTRACT := $(ECO1_HANDOFF)/rf_cluster.lef $(ECO1_HANDOFF)/rf_cluster.v $(ECO1_HANDOFF)/rf_cluster.spef
ECO1_HANDOFF_LIBS     := $(foreach corner,$(RFC_HANDOFF_CORNERS),$(ECO1_HANDOFF)/rf_cluster_$(corner).lib)
ECO1_HANDOFF_SDCS     := $(foreach mode,$(RFC_MODES),$(ECO1_HANDOFF)/rf_cluster_$(mode).sdc)

.PHONY: eco1-handoff

eco1-handoff: $(ECO1_HANDOFF_ABSTRACT) $(ECO1_HANDOFF_LIBS) $(ECO1_HANDOFF_SDCS)

$(ECO1_OUT)/handoff_abstract.sha: $(ECO1_OUT)/8_final.odb FORCE
	$(call eco1_stamp,$(ECO1_OUT)/8_final.odb $(RFC_HANDOFF_SCRIPTS))

$(RFC_HANDOFF_CORNERS:%=$(ECO1_OUT)/handoff_liberty_%.sha): $(ECO1_OUT)/handoff_liberty_%.sha: \
  $(ECO1_HANDOFF)/rf_cluster.spef $(RFC_HANDOFF_PART)/rf_part_%.lib FORCE
	$(call eco1_stamp,$(ECO1_OUT)/8_final.odb $(ECO1_HANDOFF)/rf_cluster.spef $(RFC_HANDOFF_PART)/rf_part_$*.lib \
	  constraints/rf_cluster.sdc $(RFC_HANDOFF_SCRIPTS))

$(RFC_MODES:%=$(ECO1_OUT)/handoff_sdc_%.sha): $(ECO1_OUT)/handoff_sdc_%.sha: $(ECO1_OUT)/8_final.odb \
  $(RFC_HANDOFF_PART)/rf_part_SS.lib $(RFC_HANDOFF_PART)/rf_part_FF.lib FORCE
	$(call eco1_stamp,$(ECO1_OUT)/8_final.odb $(RFC_HANDOFF_PART)/rf_part_SS.lib $(RFC_HANDOFF_PART)/rf_part_FF.lib \
	  constraints/rf_cluster.sdc $(RFC_HANDOFF_SCRIPTS))

$(ECO1_HANDOFF_ABSTRACT) &: $(ECO1_OUT)/handoff_abstract.sha
	$(call eco1_run,handoff_abstract,VIEW=abstract $(ECO1_HANDOFF_RUN))

$(ECO1_HANDOFF_LIBS): $(ECO1_HANDOFF)/rf_cluster_%.lib: $(ECO1_OUT)/handoff_liberty_%.sha
	$(call eco1_run,handoff_liberty_$*,VIEW=liberty CORNER=$* $(ECO1_HANDOFF_RUN))

$(ECO1_HANDOFF_SDCS): $(ECO1_HANDOFF)/rf_cluster_%.sdc: $(ECO1_OUT)/handoff_sdc_%.sha
	$(call eco1_run,handoff_sdc_$*,VIEW=sdc MODE=$* $(ECO1_HANDOFF_RUN))

# -----------------------------------------------------------------------------
# Own checks on the ECO top with the release's partitions
# -----------------------------------------------------------------------------

# Each runs the release's check with the ECO's database, netlist, views or
# patched sources, and its bad cases
.PHONY: eco1-flat-timing eco1-insertion eco1-insertion-bad eco1-flat-ir eco1-gate eco1-xcheck eco1-handoff-check \
        eco1-vt-share

eco1-flat-timing: $(ECO1_OUT)/8_final.odb
	$(MAKE) --no-print-directory flat-timing flat-timing-bad FLAT_OUT=$(ECO1_OUT)/flat \
	  FLAT_TOP_VERILOG=$(ECO1_OUT)/views/rf_cluster.v FLAT_TOP_SPEF=$(ECO1_OUT)/views/rf_cluster.spef

ECO1_INSERTION = $(RFC_LATE_ENV) LEVEL_BUILD=$(ECO1_OUT) ODB=$(ECO1_OUT)/8_final.odb SKEW_LIMIT_PS=$(RFC_SKEW_LIMIT_PS)

eco1-insertion: $(ECO1_OUT)/8_final.odb
	$(call eco1_run,insertion,$(ECO1_INSERTION) SPEF=$(ECO1_OUT)/8_final.spef \
	  INSERTION_LIMIT_PS=$(RFC_INSERTION_LIMIT_PS) REPORT=$(ECO1_OUT)/reports/clock_insertion.txt \
	  $(RFC_LATE_OPENROAD) scripts/clock_insertion.tcl)
	@tail -3 $(ECO1_OUT)/reports/clock_insertion.txt

eco1-insertion-bad: $(ECO1_OUT)/8_final.odb
	@mkdir -p $(ECO1_LOGS) $(ECO1_OUT)/reports
	! $(ECO1_INSERTION) SPEF=$(ECO1_OUT)/8_final.spef INSERTION_LIMIT_PS=100 \
	  REPORT=$(ECO1_OUT)/reports/clock_insertion_bad.txt $(RFC_LATE_OPENROAD) scripts/clock_insertion.tcl \
	  > $(ECO1_LOGS)/insertion_bad.log 2>&1
	grep -q "CLOCK INSERTION FAIL" $(ECO1_LOGS)/insertion_bad.log
	! $(ECO1_INSERTION) SPEF= INSERTION_LIMIT_PS=$(RFC_INSERTION_LIMIT_PS) \
	  REPORT=$(ECO1_OUT)/reports/clock_insertion_bad.txt $(RFC_LATE_OPENROAD) scripts/clock_insertion.tcl \
	  > $(ECO1_LOGS)/insertion_bad_rc.log 2>&1
	grep -q "drivers without parasitics" $(ECO1_LOGS)/insertion_bad_rc.log

eco1-flat-ir: $(ECO1_OUT)/8_final.odb
	$(MAKE) --no-print-directory flat-ir flat-ir-bad IR_OUT=$(ECO1_OUT)/ir IR_TOP_ODB=$(ECO1_OUT)/8_final.odb

eco1-gate: $(ECO1_OUT)/8_final.odb $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory gate-bist gate-bist-bad gate-scan gate-scan-bad GATE_BUILD=$(ECO1_OUT)/gate \
	  GATE_TOP_NETLIST=$(ECO1_OUT)/views/rf_cluster.v GATE_BENCH=$(ECO1_SRC)/tb/gate/gate_bist_tb.sv

# The patched copy's own four-state run, which compiles the patched RTL
eco1-xcheck: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_LOGS)
	XCHECK_DIR=$(CURDIR)/$(ECO1_OUT)/xcheck bash $(ECO1_SRC)/tb/xcheck/run.sh
	! XCHECK_DIR=$(CURDIR)/$(ECO1_OUT)/xcheck_bad bash $(ECO1_SRC)/tb/xcheck/run.sh +no_trst > $(ECO1_LOGS)/xcheck_bad.log 2>&1
	grep -q "XCHECK FAIL" $(ECO1_LOGS)/xcheck_bad.log

eco1-handoff-check: eco1-handoff $(ECO1_OUT)/8_final.gds
	$(MAKE) --no-print-directory handoff-check handoff-check-bad HANDOFF_OUT=$(ECO1_OUT)/handoff_check \
	  HANDOFF_TOP_VIEWS=$(ECO1_HANDOFF) HANDOFF_TOP_GDS=$(ECO1_OUT)/8_final.gds

eco1-vt-share: $(ECO1_OUT)/8_final.odb
	$(MAKE) --no-print-directory vt-share DATABASE=$(ECO1_OUT)/8_final.odb

# Clock arrival at each new flip-flop beside its chain neighbour's
.PHONY: eco1-sinks
eco1-sinks: $(ECO1_OUT)/8_final.odb
	$(call eco1_run,sinks,$(ECO1_ENV) $(RFC_LATE_OPENROAD) $(ECO1_FLOW)/sinks.tcl)
	@cat $(ECO1_OUT)/reports/eco1_sinks.txt

# The layout picture with the ECO's cells marked
.PHONY: eco1-image
eco1-image: $(ECO1_OUT)/8_final.odb
	$(call eco1_run,image,$(ECO1_ENV) $(RFC_LATE_OPENROAD) $(ECO1_FLOW)/image.tcl)

# The frozen check's exceptions, from the change stage's list of removed
# cells, regenerated after a change of the ECO
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_OUT)/6_change.odb
	tclsh $(ECO1_FLOW)/frozen.tcl $(ECO1_OUT)/reports/eco1_change.txt signoff/rf_cluster_eco1.frozen.toml
