# -----------------------------------------------------------------------------
# measure.mk  Partition utilization and channel widths
# -----------------------------------------------------------------------------

MEASURE_PART_ODB ?= $(firstword $(wildcard build/rf_part/8_final.odb) build/rf_part/4_place.odb)
MEASURE_TOP_ODB  ?= $(firstword $(wildcard build/rf_cluster/8_final.odb build/rf_cluster/7_route.odb \
                      build/rf_cluster/6_grt.odb) build/rf_cluster/4_place.odb)
MEASURE_OUT      ?= build/measure

UTILIZATION     = env PART_ODB=$(MEASURE_PART_ODB) TOP_ODB=$(MEASURE_TOP_ODB) CHANNEL_LIMIT_UM=12
UTILIZATION_RUN = openroad -exit -no_init -no_splash scripts/utilization.tcl

.PHONY: utilization utilization-bad

utilization:
	@mkdir -p $(MEASURE_OUT)
	$(UTILIZATION) UTILIZATION_LIMIT=52 REPORT=$(MEASURE_OUT)/utilization.txt $(UTILIZATION_RUN) > $(MEASURE_OUT)/utilization.log 2>&1 \
	  || { tail -5 $(MEASURE_OUT)/utilization.log; exit 1; }
	@cat $(MEASURE_OUT)/utilization.txt

# A limit below any real partition must fail the check
utilization-bad:
	@mkdir -p $(MEASURE_OUT)
	! $(UTILIZATION) UTILIZATION_LIMIT=10 REPORT=$(MEASURE_OUT)/utilization_bad.txt $(UTILIZATION_RUN) > $(MEASURE_OUT)/utilization_bad.log 2>&1
	grep -q "UTILIZATION FAIL" $(MEASURE_OUT)/utilization_bad.log
