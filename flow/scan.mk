# -----------------------------------------------------------------------------
# scan.mk  Scan shift simulation and SLVT share of one level
# -----------------------------------------------------------------------------

LEVEL        ?= rf_part
# The database is read as it stands and is no prerequisite, so that these
# checks never start a flow stage beside a running flow
DATABASE     ?= build/$(LEVEL)/4_place.odb
PYTHON_EXE   ?= python3
FLOW_HOME    ?= /opt/orfs/flow
SCAN_THREADS ?= 4
SCAN_BUILD   ?= build/scan

export FLOW_HOME

.PHONY: scan-flush scan-flush-bad vt-share vt-share-bad test-scan

SCAN_FLUSH := $(PYTHON_EXE) scripts/scan_flush.py --level $(LEVEL) --threads $(SCAN_THREADS)
VT_SHARE   := openroad -exit -no_init -no_splash scripts/vt_share.tcl

# Each bad case must fail, and with the message on its Expect line
define expect_failure
	@test -n "$(2)" || { echo "no $(1) cases"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@for case in $(2); do \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  log=$(SCAN_BUILD)/$$(basename $$case .tcl).log; \
	  if $(3) > $$log 2>&1; then \
	    cat $$log; echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $$log || { tail -20 $$log; echo "$$case: failed without '$$expected'"; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done
endef

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

scan-flush:
	$(SCAN_FLUSH) --database $(DATABASE) --out $(SCAN_BUILD)/$(LEVEL)

SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.tcl))

scan-flush-bad:
	$(call expect_failure,scan,$(SCAN_CASES),$(SCAN_FLUSH) --database $(DATABASE) \
	  --out $(SCAN_BUILD)/$(LEVEL)_bad/$$(basename $$case .tcl) --override $$case)

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

vt-share:
	DATABASE=$(DATABASE) $(VT_SHARE)

VT_CASES := $(sort $(wildcard tests/cases/vt_*.tcl))

vt-share-bad:
	$(call expect_failure,vt,$(VT_CASES),DATABASE=$(DATABASE) VT_OVERRIDE=$$case $(VT_SHARE))

test-scan: scan-flush scan-flush-bad vt-share vt-share-bad
