# -----------------------------------------------------------------------------
# ir.mk  Static drop of both levels and the flat sum
# -----------------------------------------------------------------------------

IR_OUT         ?= build/ir
IR_THREADS     ?= 3
IR_PART_ODB    ?= build/rf_part/8_final.odb
IR_TOP_ODB     ?= build/rf_cluster/8_final.odb
IR_PART_LIB    ?= build/rf_part/views/rf_part_TT.lib
IR_PEAK_FACTOR ?= 2.0
IR_CASES       := $(sort $(wildcard tests/cases/flat_ir/*.txt))
IR_SINKS       := tests/cases/flat_ir/sinks

IR_ENV = IR_OUT=$(IR_OUT) THREADS=$(IR_THREADS) PEAK_FACTOR=$(IR_PEAK_FACTOR) \
         PART_ODB=$(IR_PART_ODB) TOP_ODB=$(IR_TOP_ODB) PART_LIB=$(IR_PART_LIB) \
         PYTHON_EXE=$(or $(PYTHON_EXE),python3)
IR_OPENROAD = openroad -no_init -no_splash -threads $(IR_THREADS) -exit scripts/flat_ir.tcl

.PHONY: flat-ir flat-ir-part flat-ir-top flat-ir-sum flat-ir-bad

# -----------------------------------------------------------------------------
# Levels and sum
# -----------------------------------------------------------------------------

# Each step logs to build/ir and fails the target with FLAT IR FAIL as its
# last line
define ir_step
	@mkdir -p $(IR_OUT)
	@echo "flat_ir: $(1)"
	@$(IR_ENV) STEP=$(1) $(IR_OPENROAD) > $(IR_OUT)/$(1).log 2>&1 || \
	  { grep -v STA-1212 $(IR_OUT)/$(1).log | tail -20; exit 1; }
endef

flat-ir-part:
	$(call ir_step,part)

flat-ir-top:
	$(call ir_step,top)

flat-ir-sum:
	@mkdir -p $(IR_OUT)
	@$(IR_ENV) STEP=sum $(IR_OPENROAD) > $(IR_OUT)/sum.log 2>&1; status=$$?; \
	  grep -v '^\[INFO ORD' $(IR_OUT)/sum.log; exit $$status

flat-ir:
	$(MAKE) --no-print-directory flat-ir-part
	$(MAKE) --no-print-directory flat-ir-top
	$(MAKE) --no-print-directory flat-ir-sum

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each case is a partition summary that the sum must refuse, with the
# message on its Expect line and an optional limit in percent on its Limit
# line. The top's summary is a fixed case too. The last case is a network
# whose psm sink draws twice its load, which the solve must refuse.
flat-ir-bad:
	@test -n "$(IR_CASES)" || { echo "no flat_ir cases"; exit 1; }
	@mkdir -p $(IR_OUT)/bad
	@for case in $(IR_CASES); do \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  limit=$$(sed -n 's/^# Limit: //p' $$case); \
	  log=$(IR_OUT)/bad/$$(basename $$case .txt).log; \
	  if $(IR_ENV) IR_OUT=$(IR_OUT)/bad STEP=sum PART_SUMMARY=$$case FLAT_LIMIT_PCT=$${limit:-3.0} \
	    TOP_SUMMARY=tests/cases/flat_ir/top/summary.txt $(IR_OPENROAD) > $$log 2>&1; then \
	    cat $$log; echo "$$case: the sum passed a bad input"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $$log || { tail -20 $$log; echo "$$case: failed without '$$expected'"; exit 1; }; \
	  tail -1 $$log | grep -qx "FLAT IR FAIL" || { tail -5 $$log; echo "$$case: last line is not FLAT IR FAIL"; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done
	@log=$(IR_OUT)/bad/sinks.log; \
	if $(or $(PYTHON_EXE),python3) scripts/ir_solve.py --net VDD --level 0.7 --nominal 0.7 --dbu 1000 \
	  --network $(IR_SINKS)/network.sp --terminals $(IR_SINKS)/terminals.csv --loads $(IR_SINKS)/loads.csv \
	  --sources $(IR_SINKS)/sources.vsrc --out $(IR_OUT)/bad/sinks.csv --summary $(IR_OUT)/bad/sinks.txt > $$log 2>&1; then \
	  cat $$log; echo "$(IR_SINKS): the solve passed psm's sinks at twice the loads"; exit 1; \
	fi; \
	grep -q "psm draws 2.0000e-03 A at place1" $$log || { cat $$log; echo "$(IR_SINKS): failed without 'psm draws'"; exit 1; }; \
	echo "$(IR_SINKS): fails as expected (psm draws twice the loads)"
