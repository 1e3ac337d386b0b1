# -----------------------------------------------------------------------------
# gate.mk  Memory BIST and scan simulations of the cluster netlists
# -----------------------------------------------------------------------------

GATE_TOP_NETLIST  ?= build/rf_cluster/views/rf_cluster.v
GATE_PART_NETLIST ?= build/rf_part/views/rf_part.v
GATE_PART_LEF     ?= build/rf_part/views/rf_part.lef
GATE_BUILD        ?= build/gate
GATE_THREADS      ?= 2
PYTHON_EXE        ?= python3
FLOW_HOME         ?= /opt/orfs/flow

export FLOW_HOME

.PHONY: gate-netlist-rf_part gate-netlist-rf_cluster gate-bist-build gate-bist gate-bist-bad \
        gate-scan gate-scan-bad test-gate

# The netlists and databases are read here and never made, because the flow
# targets that make them belong to other runs

# -----------------------------------------------------------------------------
# Netlists from databases
# -----------------------------------------------------------------------------

GATE_ODB_rf_part    ?= build/rf_part/4_place.odb
GATE_ODB_rf_cluster ?= build/rf_cluster/4_place.odb

gate-netlist-rf_part gate-netlist-rf_cluster: gate-netlist-%:
	@test -f $(GATE_ODB_$*) || { echo "gate-netlist-$*: no database $(GATE_ODB_$*)"; exit 1; }
	@mkdir -p $(GATE_BUILD)/netlists
	DATABASE=$(GATE_ODB_$*) NETLIST=$(GATE_BUILD)/netlists/$*.v \
	  openroad -exit -no_init -no_splash scripts/gate_netlist.tcl

# -----------------------------------------------------------------------------
# Memory BIST through the test access port
# -----------------------------------------------------------------------------

GATE_BENCH ?= tb/gate/gate_bist_tb.sv
GATE_BIST = $(PYTHON_EXE) scripts/gate_bist.py --top-netlist $(GATE_TOP_NETLIST) \
            --part-netlist $(GATE_PART_NETLIST) --out $(GATE_BUILD)/bist --threads $(GATE_THREADS) \
            --bench $(GATE_BENCH)

gate-bist-build:
	$(GATE_BIST) --build-only

gate-bist: gate-bist-build
	$(GATE_BIST)

# One SRAM of one partition carries a fault that only the descending read-1
# pass of March C- finds. The run must end with exactly that partition's fail
# bit set.
GATE_FAULT_PART ?= 5
GATE_FAULT      ?= u_part$(GATE_FAULT_PART).u_rtf_b.u_ram:down

gate-bist-bad: gate-bist-build
	@expected="GATE BIST FAIL  done ff fail $$(printf %02x $$((1 << $(GATE_FAULT_PART))))"; \
	out=$(GATE_BUILD)/bist/bist_bad.out; \
	if $(GATE_BIST) --fault $(GATE_FAULT) --log bist_bad.log > $$out 2>&1; then \
	  cat $$out; echo "gate-bist-bad: the bench passed with $(GATE_FAULT) planted"; exit 1; \
	fi; \
	cat $$out; \
	grep -q "$$expected" $$out || { echo "gate-bist-bad: failed without '$$expected'"; exit 1; }; \
	echo "gate-bist-bad: fails as expected ($$expected)"

# -----------------------------------------------------------------------------
# Scan shift through every chain of the top
# -----------------------------------------------------------------------------

# Chain 2k is the core_clk chain of u_part<k> and 2k+1 its bus_clk chain;
# 16 and 17 are the top's own
GATE_TOP_CHAINS := 0 core_clk  1 bus_clk  2 core_clk  3 bus_clk  4 core_clk  5 bus_clk \
                   6 core_clk  7 bus_clk  8 core_clk  9 bus_clk 10 core_clk 11 bus_clk \
                  12 core_clk 13 bus_clk 14 core_clk 15 bus_clk 16 core_clk 17 bus_clk

GATE_SCAN = $(PYTHON_EXE) scripts/scan_flush.py --level rf_cluster --database $(GATE_TOP_NETLIST) \
            --part-database $(GATE_PART_NETLIST) --part-lef $(GATE_PART_LEF) \
            --chains "$(GATE_TOP_CHAINS)" --threads $(GATE_THREADS)

gate-scan:
	$(GATE_SCAN) --out $(GATE_BUILD)/scan

# Each case must fail, and with the message on its Expect line
GATE_SCAN_CASES := $(sort $(wildcard tests/cases/gate_scan_*.tcl))

gate-scan-bad:
	@test -n "$(GATE_SCAN_CASES)" || { echo "no gate_scan cases"; exit 1; }
	@mkdir -p $(GATE_BUILD)/scan_bad
	@for case in $(GATE_SCAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no Expect line"; exit 1; }; \
	  log=$(GATE_BUILD)/scan_bad/$$name.log; \
	  if $(GATE_SCAN) --out $(GATE_BUILD)/scan_bad/$$name --override $$case > $$log 2>&1; then \
	    cat $$log; echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q -- "$$expected" $$log || { tail -20 $$log; echo "$$case: failed without '$$expected'"; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done

test-gate: gate-bist gate-bist-bad gate-scan gate-scan-bad
