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

$(ECO1_OUT)/compare/cones.json: $(ECO1_OUT)/release/names/netlist.json $(ECO1_OUT)/eco/names/netlist.json \
  $(ECO1_FLOW)/compare.py
	$(call eco1_run,compare,python3 $(ECO1_FLOW)/compare.py --release $(ECO1_OUT)/release --eco $(ECO1_OUT)/eco \
	  --liberty $(ECO1_LIBERTY) --new $(ECO1_NEW_REGISTERS) --out $(ECO1_OUT)/compare)
	@cat $(ECO1_OUT)/compare/summary.txt
