# Own checks of ECO 2

include tools/tools.mk

BUILD := build/btbp_eco2
LOGS := $(BUILD)/logs
ECO_SRC := $(BUILD)/src
NETLIST := $(BUILD)/final.v
CHECK_MAKE = $(MAKE) --no-print-directory
CHECK_SIM_RUN = SIM=$(SIM) THREADS=$(THREADS) sh tools/sim.sh

# Read the base layout's grade from the Makefile, so that the two cannot differ
FLOW_GRADE := $(shell sed -n 's/^FLOW_GRADE := *//p' Makefile)
ifeq ($(FLOW_GRADE),)
$(error eco_checks: no FLOW_GRADE line in the Makefile)
endif

export BUILD_DIR := $(BUILD)
export BTBP_GRADE := $(FLOW_GRADE)
export PLATFORM_DIR

.PHONY: check-floorplan check-utilization area-split cases scan-shift check-vt hold-buffers clock-report \
  four-state bank-bypass lockup-report compare-timing locked-bench spare-plan case-lookup-off-netlist FORCE

# Keep a failing step's exit status through the log's pipe
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Copy the register libraries for run time
$(BUILD)/liberty/copied:
	@mkdir -p $(LOGS)
	python3 scripts/liberty_copies.py --kit $(PLATFORM_DIR)/lib/NLDM --out $(BUILD)/liberty > $(LOGS)/liberty.log 2>&1 \
	  || { tail -20 $(LOGS)/liberty.log; exit 1; }
	@touch $@

# List the bench's files with the patched RTL
# The copy's testbench and model equal the committed ones (locked-bench), so
# only rtl/ is taken from the copy.
BENCH_LIST := $(BUILD)/checks/bench.f
$(BENCH_LIST): FORCE
	@mkdir -p $(@D)
	@test -s $(ECO_SRC)/rtl/btbp.sv || { echo "FAIL: no patched copy in $(ECO_SRC), make eco-src writes it"; exit 1; }
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' tb/bench.f > $@
	@grep -qx '$(ECO_SRC)/rtl/btbp.sv' $@

# Check the floorplan items on the finished ECO layout
# The keep-out, pins, layers and scan chains can all be changed by the ECO's
# wiring, so they are judged on its final database.
check-floorplan: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	FLOORPLAN_CHECK_ITEMS=layout FLOORPLAN_CHECK_INPUT=$< $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan.log | grep --line-buffered -E '^(check:|CHECK )'

# Check utilization and area split on the base's placement
# The ECO has no placement of its own and changes no cell (the frozen check
# holds cells_added, cells_removed and cells_moved at 0), so both checks are
# the base's, run on its place.odb. The ECO's final database is not used,
# because it holds the resizing after placement: on release 2.0 it reads
# 53.84% with the clock tree and hold cells left out, against 53.85%.
check-utilization area-split:
	$(CHECK_MAKE) -f Makefile $@

# Run the LOOKUP_OFF case on the ECO's routed netlist
case-lookup-off-netlist: $(BUILD)/final.odb
	$(CHECK_MAKE) -f Makefile case-lookup-off-netlist NETLIST=$(NETLIST)

# Count the spare cells left near each unit
spare-plan:
	$(CHECK_MAKE) -f Makefile spare-plan

# Run the directed cases on the patched copy, the ECO's own case included
cases:
	$(CHECK_MAKE) -f Makefile cases-eco

# Run the routed-block checks on the ECO's netlist and layout
scan-shift check-vt hold-buffers clock-report lockup-report: $(BUILD)/final.odb $(BUILD)/liberty/copied
	$(CHECK_MAKE) -f tools/tools.mk -f scripts/checks.mk BUILD=$(BUILD) LOGS=$(LOGS) FLOW_GRADE=$(FLOW_GRADE) $@

# Run the four-state testbench on the patched RTL
four-state: $(BENCH_LIST)
	@mkdir -p $(BUILD)/four_state $(LOGS)
	sed 's#^tb/btbp_tb\.sv$$#tb/btbp_four_state_tb.sv#' $(BENCH_LIST) > $(BUILD)/four_state/files.f
	grep -qx tb/btbp_four_state_tb.sv $(BUILD)/four_state/files.f
	$(CHECK_SIM_RUN) rtl $(BUILD)/four_state/files.f btbp_four_state_tb 2>&1 | tee $(LOGS)/four_state.log \
	  && grep -qx "BENCH PASS" $(LOGS)/four_state.log \
	  && echo "PASS: four-state run on $(ECO_SRC)/rtl" \
	  || { echo "FAIL: four-state run on $(ECO_SRC)/rtl, log in $(LOGS)/four_state.log"; exit 1; }

# Watch the bank bypass flag over every bench run of the patched RTL
BYPASS_WORK := $(BUILD)/bank_bypass
bank-bypass: $(BENCH_LIST)
	@mkdir -p $(BYPASS_WORK) $(LOGS)
	{ cat $(BENCH_LIST); echo tests/bank_bypass_tb.sv; } > $(BYPASS_WORK)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_SRC)/design.json > $(BYPASS_WORK)/runs.txt
	@test -s $(BYPASS_WORK)/runs.txt
	@{ failed=0; runs=0; \
	   while read -r arguments; do \
	     runs=$$((runs + 1)); \
	     log=$(BYPASS_WORK)/run_$$runs.log; \
	     echo "bank bypass: run $$runs, $$arguments"; \
	     $(CHECK_SIM_RUN) rtl $(BYPASS_WORK)/files.f btbp_bypass_check $$arguments +period_ns=0.8889 > $$log 2>&1; \
	     status=$$?; \
	     grep -h "^bypass check:" $$log; \
	     if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	       echo "bank bypass: run $$runs failed, log in $$log"; failed=$$((failed + 1)); \
	     fi; \
	   done < $(BYPASS_WORK)/runs.txt; \
	   if [ $$failed -ne 0 ]; then echo "FAIL: bank bypass on $(ECO_SRC)/rtl, $$failed of $$runs runs"; exit 1; fi; \
	   echo "PASS: bank bypass on $(ECO_SRC)/rtl, $$runs runs"; \
	 } 2>&1 | tee $(LOGS)/bank_bypass.log

# Run the macro clock check on the patched RTL and the ECO's routed netlist
include scripts/macro_clock.mk
macro-clock-rtl macro-clock-netlist: $(BENCH_LIST)
macro-clock-netlist: $(BUILD)/final.odb

# Compare the ECO's flow timing with its sign-off runs, one grade at a time
# The flow times the flow grade in reports/timing and any other grade in
# reports/timing_GRADE. A grade whose folder or sign-off run is missing fails.
ECO_GRADES := 1g25 1g125
ECO_SIGNOFF_1g25 := build/signoff/btbp_1g25-eco2
ECO_SIGNOFF_1g125 := build/signoff/btbp-eco2
eco_timing = $(BUILD)/reports/timing$(if $(filter $(FLOW_GRADE),$(1)),,_$(1))

compare-timing:
	@mkdir -p $(LOGS)
	@failed=""; \
	 $(foreach grade,$(ECO_GRADES), \
	   echo "compare-timing: grade $(grade), $(call eco_timing,$(grade)) against $(or $(ECO_SIGNOFF_$(grade)),no sign-off folder)"; \
	   python3 scripts/compare_timing.py $(call eco_timing,$(grade)) $(or $(ECO_SIGNOFF_$(grade)),missing) \
	     2>&1 | tee $(LOGS)/compare_timing_$(grade).log | grep -E '^(compare timing: (largest|PASS|FAIL)|FAIL)' \
	     || true; \
	   grep -q '^compare timing: PASS' $(LOGS)/compare_timing_$(grade).log || failed="$$failed $(grade)";) \
	 test -n "$(strip $(ECO_GRADES))" || failed=" (no grade listed)"; \
	 if [ -n "$$failed" ]; then echo "compare-timing: FAIL, grades$$failed"; exit 1; fi; \
	 echo "compare-timing: PASS, grades $(strip $(ECO_GRADES)) agree with their sign-off runs"

# Check that the patched copy holds the locked testbench and model
# The sign-off's bench item of btbp-eco2 and btbp_1g25-eco2 runs the copy's
# bench, so this check only proves that the copy's bench is the locked one on
# the copy's RTL, and runs nothing itself.
locked-bench:
	@mkdir -p $(LOGS)
	python3 scripts/eco_locked_bench.py $(ECO_SRC) 2>&1 | tee $(LOGS)/locked_bench.log

FORCE:
