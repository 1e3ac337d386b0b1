# -----------------------------------------------------------------------------
# measure.mk  Partition utilization and channel widths
# -----------------------------------------------------------------------------

MEASURE_PART_ODB ?= $(firstword $(wildcard build/rf_part/8_final.odb) build/rf_part/4_place.odb)
MEASURE_TOP_ODB  ?= $(firstword $(wildcard build/rf_cluster/8_final.odb build/rf_cluster/7_route.odb \
                      build/rf_cluster/6_grt.odb) build/rf_cluster/4_place.odb)
MEASURE_OUT      ?= build/measure

MEASURE_FREEZE_ODB ?= build/rf_part/2_floorplan.odb
MEASURE_PLACED_ODB ?= build/rf_part/4_place.odb

# The specification's 52% holds at RTL freeze, read on the floorplan; the
# placed and routed figures are reported beside it
UTILIZATION     = env FREEZE_ODB=$(MEASURE_FREEZE_ODB) PLACED_ODB=$(MEASURE_PLACED_ODB) PART_ODB=$(MEASURE_PART_ODB) \
                  TOP_ODB=$(MEASURE_TOP_ODB) UTILIZATION_TOLERANCE=0.5 CHANNEL_LIMIT_UM=12
UTILIZATION_RUN = openroad -exit -no_init -no_splash scripts/utilization.tcl

.PHONY: utilization utilization-bad

utilization:
	@mkdir -p $(MEASURE_OUT)
	$(UTILIZATION) UTILIZATION_TARGET=52 REPORT=$(MEASURE_OUT)/utilization.txt $(UTILIZATION_RUN) > $(MEASURE_OUT)/utilization.log 2>&1 \
	  || { tail -5 $(MEASURE_OUT)/utilization.log; exit 1; }
	@cat $(MEASURE_OUT)/utilization.txt

# A target far from any real partition must fail the check
utilization-bad:
	@mkdir -p $(MEASURE_OUT)
	! $(UTILIZATION) UTILIZATION_TARGET=40 REPORT=$(MEASURE_OUT)/utilization_bad.txt $(UTILIZATION_RUN) > $(MEASURE_OUT)/utilization_bad.log 2>&1
	grep -q "UTILIZATION FAIL" $(MEASURE_OUT)/utilization_bad.log
