# -----------------------------------------------------------------------------
# handoff.mk  Hand-off views and GDS of both levels
# -----------------------------------------------------------------------------

# The checks read these, and can be pointed at copies
HANDOFF_PART_VIEWS ?= build/rf_part/views
HANDOFF_PART_GDS   ?= build/rf_part/8_final.gds
HANDOFF_TOP_VIEWS  ?= build/rf_cluster/handoff
HANDOFF_TOP_GDS    ?= build/rf_cluster/8_final.gds
HANDOFF_OUT        ?= build/handoff

HANDOFF_CHECK := tclsh scripts/check_handoff.tcl

.PHONY: handoff handoff-check handoff-check-bad

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The partition goes first, because the top's stages time the partitions by
# the partition's hand-off views and the top's GDS merges the partition's
# GDS. The bump map is written again whenever the top's settings change the
# die.
.PHONY: handoff handoff-rf_part handoff-rf_cluster
handoff: handoff-rf_cluster

handoff-rf_part:
	$(MAKE) -f flow/flow.mk LEVEL=rf_part final views

handoff-rf_cluster: handoff-rf_part
	$(MAKE) rf_cluster-bumps rf_cluster-final rf_cluster-handoff

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The views are read as they stand and never built from here, so that a check
# cannot start hours of flow. Both levels are checked even when the first
# fails.
handoff-check:
	@status=0; \
	echo "== rf_part: $(HANDOFF_PART_VIEWS), $(HANDOFF_PART_GDS)"; \
	GDS=$(HANDOFF_PART_GDS) $(HANDOFF_CHECK) $(HANDOFF_PART_VIEWS) rf_part || status=1; \
	echo "== rf_cluster: $(HANDOFF_TOP_VIEWS), $(HANDOFF_TOP_GDS)"; \
	GDS=$(HANDOFF_TOP_GDS) $(HANDOFF_CHECK) $(HANDOFF_TOP_VIEWS) rf_cluster || status=1; \
	exit $$status

# The top's cases that need only its views stay in check_handoff/ itself,
# where rf_cluster-handoff-check-bad runs them too. Each case must fail with
# the message on its Expect line, on views that pass unedited.
HANDOFF_PART_CASES := $(sort $(wildcard tests/cases/check_handoff/rf_part/*.tcl))
HANDOFF_TOP_CASES  := $(sort $(wildcard tests/cases/check_handoff/*.tcl tests/cases/check_handoff/rf_cluster/*.tcl))

define handoff_cases
	@test -n "$(4)" || { echo "no $(1) hand-off cases"; exit 1; }
	@mkdir -p $(HANDOFF_OUT)/$(1)
	@for case in $(4); do \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  log=$(HANDOFF_OUT)/$(1)/$$(basename $$case .tcl).log; \
	  if GDS=$(3) $(HANDOFF_CHECK) $(2) $(1) $$case > $$log 2>&1; then \
	    cat $$log; echo "$$case: the check passed a bad view"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$log || { tail -20 $$log; echo "$$case: failed without '$$expected'"; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done
endef

handoff-check-bad: handoff-check
	$(call handoff_cases,rf_part,$(HANDOFF_PART_VIEWS),$(HANDOFF_PART_GDS),$(HANDOFF_PART_CASES))
	$(call handoff_cases,rf_cluster,$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_CASES))
