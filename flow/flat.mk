# -----------------------------------------------------------------------------
# flat.mk  Flat timing of the cluster through both levels
# -----------------------------------------------------------------------------

FLAT_OUT     ?= build/flat
FLAT_PLACED  := build/flat/placed
FLAT_INPUTS  ?= final

# Placed inputs are netlists and estimated SPEF written from the placement
# databases, for work on the script before the final views exist
ifeq ($(FLAT_INPUTS),placed)
FLAT_PART_VERILOG ?= $(FLAT_PLACED)/rf_part.v
FLAT_PART_SPEF    ?= $(FLAT_PLACED)/rf_part.spef
FLAT_TOP_VERILOG  ?= $(FLAT_PLACED)/rf_cluster.v
FLAT_TOP_SPEF     ?= $(FLAT_PLACED)/rf_cluster.spef
endif

FLAT_PART_VERILOG ?= build/rf_part/views/rf_part.v
FLAT_PART_SPEF    ?= build/rf_part/views/rf_part.spef
FLAT_TOP_VERILOG  ?= build/rf_cluster/views/rf_cluster.v
FLAT_TOP_SPEF     ?= build/rf_cluster/views/rf_cluster.spef
FLAT_SDC          ?= constraints/rf_cluster.sdc
FLAT_PARASITICS   ?= spef
FLAT_FLAVOURS     ?= L R SL
FLAT_CORNERS      ?= SS FF TT
FLAT_MODES        ?= func mbist shift
FLAT_JOBS         ?= 2
FLAT_THREADS      ?= 1

# transparent times the clock gates that scan_en holds open, sdc leaves them
# as the SDC's constants have them
FLAT_CLOCK_GATES  ?= transparent

FLAT_INSERTION_LIMIT_PS ?= 595
FLAT_SKEW_LIMIT_PS      ?= 100

FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_STA      := sta -no_init -no_splash -exit

FLAT_ENV = LEVEL_BUILD=build/flat FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) THREADS=$(FLAT_THREADS) \
  PART_VERILOG=$(FLAT_PART_VERILOG) PART_SPEF=$(FLAT_PART_SPEF) \
  TOP_VERILOG=$(FLAT_TOP_VERILOG) TOP_SPEF=$(FLAT_TOP_SPEF) SDC=$(FLAT_SDC) \
  PARASITICS=$(FLAT_PARASITICS) FLAVOURS="$(FLAT_FLAVOURS)" CLOCK_GATES=$(FLAT_CLOCK_GATES) \
  INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS)

.PHONY: flat-timing flat-timing-bad flat-placed-views

# -----------------------------------------------------------------------------
# Sessions and summary
# -----------------------------------------------------------------------------

# One session for each corner and mode. A session that fails leaves no row,
# and the summary then fails on it, so the sessions' own status is ignored.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/summary.txt $(FLAT_SESSIONS:%=$(FLAT_OUT)/%/row.txt)
	-@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(FLAT_SESSIONS:%=flat-session-%)
	@SESSIONS="$(FLAT_SESSIONS)" OUT=$(FLAT_OUT) $(FLAT_ENV) tclsh scripts/flat_summary.tcl

flat-session-%:
	@mkdir -p $(FLAT_OUT)/$*
	@echo "flat timing: $* started"
	@env $(FLAT_ENV) CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_OUT)/$* \
	  /usr/bin/time -f "flat timing: $* %e s, %M kB" -o $(FLAT_OUT)/$*/time.txt \
	  $(FLAT_STA) scripts/flat_sta.tcl > $(FLAT_OUT)/$*/sta.log 2>&1; status=$$?; \
	cat $(FLAT_OUT)/$*/time.txt; exit $$status

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each case runs SS, in func unless it names a mode, and must fail with its
# own message
define flat_bad_case
	@mkdir -p $(FLAT_OUT)/bad_$(1)
	@if $(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_OUT)/bad_$(1) FLAT_CORNERS=SS FLAT_MODES=func $(2) \
	    > $(FLAT_OUT)/bad_$(1).log 2>&1; then \
	  cat $(FLAT_OUT)/bad_$(1).log; echo "flat-timing-bad: $(1) passed a bad input"; exit 1; \
	fi
	@grep -q "FLAT TIMING FAIL" $(FLAT_OUT)/bad_$(1).log && grep -q -- "$(3)" $(FLAT_OUT)/bad_$(1)/summary.txt || \
	  { tail -20 $(FLAT_OUT)/bad_$(1).log; echo "flat-timing-bad: $(1) failed without '$(3)'"; exit 1; }
	@echo "flat-timing-bad: $(1) fails as expected ($(3))"
endef

# The top's SPEF read into the partition copies, an insertion limit below
# any real tree, and shift with the clock gates left as the SDC's constants
# have them, where the flip-flops behind them lose their clock
flat-timing-bad:
	$(call flat_bad_case,spef,FLAT_PART_SPEF=$(FLAT_TOP_SPEF),SPEF not read cleanly)
	$(call flat_bad_case,insertion,FLAT_INSERTION_LIMIT_PS=100,insertion [0-9.]* ps over 100 ps)
	$(call flat_bad_case,gates,FLAT_MODES=shift FLAT_CLOCK_GATES=sdc,[0-9]* unconstrained endpoints)

# -----------------------------------------------------------------------------
# Placed inputs
# -----------------------------------------------------------------------------

FLAT_PART_ODB ?= build/rf_part/4_place.odb
FLAT_TOP_ODB  ?= build/rf_cluster/4_place.odb
FLAT_PART_LEF ?= build/rf_part/views/rf_part.lef
FLAT_VIEWS    := LEVEL_BUILD=build/flat FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) FLAVOURS="$(FLAT_FLAVOURS)" \
  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_views.tcl

# The databases are only read, never made from here, so they are no
# prerequisites
flat-placed-views:
	@for file in $(FLAT_PART_ODB) $(FLAT_TOP_ODB) $(FLAT_PART_LEF); do \
	  test -f $$file || { echo "flat-placed-views: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(FLAT_PLACED)
	env DATABASE=$(FLAT_PART_ODB) EXTRA_LEFS= LAYERS=M2-M5 NETLIST=$(FLAT_PLACED)/rf_part.v \
	  SPEF=$(FLAT_PLACED)/rf_part.spef $(FLAT_VIEWS) > $(FLAT_PLACED)/rf_part.log 2>&1 || \
	  { tail -20 $(FLAT_PLACED)/rf_part.log; exit 1; }
	env DATABASE=$(FLAT_TOP_ODB) EXTRA_LEFS=$(FLAT_PART_LEF) LAYERS=M2-M7 NETLIST=$(FLAT_PLACED)/rf_cluster.v \
	  SPEF=$(FLAT_PLACED)/rf_cluster.spef $(FLAT_VIEWS) > $(FLAT_PLACED)/rf_cluster.log 2>&1 || \
	  { tail -20 $(FLAT_PLACED)/rf_cluster.log; exit 1; }
