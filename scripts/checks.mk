# Comrie-BTBP checks of the routed block

BUILD ?= build/btbp
LOGS ?= $(BUILD)/logs
CHECK_SIM_RUN = SIM=$(SIM) THREADS=$(THREADS) sh tools/sim.sh
VT_LIMIT ?= 35
HOLD_BUFFER_LIMIT ?= 1000
TOOL_NOISE := '^\[(INFO|WARNING) |^  |generated-by:'

.PHONY: scan-shift check-vt hold-buffers clock-report four-state bank-bypass lockup-report compare-timing

# Keep a failing stage's exit status through the log's pipe
scan-shift check-vt hold-buffers clock-report four-state bank-bypass lockup-report compare-timing: SHELL := /bin/bash
scan-shift check-vt hold-buffers clock-report four-state bank-bypass lockup-report compare-timing: .SHELLFLAGS := -o pipefail -c

# Scan shift through every chain of the routed netlist
scan-shift: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) SIM=$(SIM) THREADS=$(THREADS) python3 scripts/scan_shift.py \
	  --netlist $(BUILD)/final.v --chains $(BUILD)/reports/scan_chains.txt --work $(BUILD)/scan_shift \
	  2>&1 | tee $(LOGS)/scan_shift.log

# SLVT share of the standard cells
check-vt: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	python3 scripts/check_vt.py $(BUILD)/final.def --limit $(VT_LIMIT) 2>&1 | tee $(LOGS)/check_vt.log

# Hold buffers of the routed netlist by the pin they protect
hold-buffers: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	python3 scripts/hold_buffers.py $(BUILD)/final.v --limit $(HOLD_BUFFER_LIMIT) 2>&1 | tee $(LOGS)/hold_buffers.log

# Clock latency, skew and macro lead on the extracted layout
clock-report: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	@echo "clock-report: log in $(LOGS)/clock_report.log"
	CLOCK_REPORT_DEF=$(BUILD)/final.def CLOCK_REPORT_SPEF=$(BUILD)/final.spef $(PNR_RUN) scripts/clock_report.tcl \
	  2>&1 | tee $(LOGS)/clock_report.log | grep --line-buffered -v -E $(TOOL_NOISE)

# Four-state run of the RTL, with the file list of the bench
# The list is the bench's own with the four-state testbench in place of the
# main one, so that both read the same sources.
four-state:
	@mkdir -p $(BUILD)/four_state $(LOGS)
	sed 's#^tb/btbp_tb\.sv$$#tb/btbp_four_state_tb.sv#' tb/bench.f > $(BUILD)/four_state/files.f
	grep -qx tb/btbp_four_state_tb.sv $(BUILD)/four_state/files.f
	$(CHECK_SIM_RUN) rtl $(BUILD)/four_state/files.f btbp_four_state_tb 2>&1 | tee $(LOGS)/four_state.log \
	  && grep -qx "BENCH PASS" $(LOGS)/four_state.log \
	  && echo "PASS: four-state run" || { echo "FAIL: four-state run, log in $(LOGS)/four_state.log"; exit 1; }

# Bank bypass flag held to its pending flag over every bench run
# The bench's runs are taken from design.json, and each runs with the watch
# wrapper on top of the bench. The refill run must reach the flag.
BYPASS_WORK := $(BUILD)/bank_bypass
bank-bypass:
	@mkdir -p $(BYPASS_WORK) $(LOGS)
	{ cat tb/bench.f; echo tests/bank_bypass_tb.sv; } > $(BYPASS_WORK)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BYPASS_WORK)/runs.txt
	@test -s $(BYPASS_WORK)/runs.txt
	@failed=0; runs=0; \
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
	 if [ $$failed -ne 0 ]; then echo "FAIL: bank bypass, $$failed of $$runs runs"; exit 1; fi; \
	 echo "PASS: bank bypass, $$runs runs" | tee $(LOGS)/bank_bypass.log

# Slack of the hops through the lockup latches in shift mode, at SS and FF
lockup-report: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	for corner in slow fast; do \
	  LOCKUP_CORNER=$$corner $(PNR_RUN) scripts/lockup_report.tcl 2>&1 | grep -v -E $(TOOL_NOISE) || exit 1; \
	done | tee $(LOGS)/lockup_report.log

# Flow timing against the sign-off's on the worst 20 paths of each mode
# The one layout is timed at both grades, and each grade's timing is held to
# that grade's sign-off run, whose folder make signoff leaves in
# build/signoff. A grade whose reports or sign-off folder are missing fails.
COMPARE_SIGNOFF_1g25 ?= build/signoff/btbp_1g25
COMPARE_SIGNOFF_1g125 ?= build/signoff/btbp
compare-timing: $(BUILD)/reports/timing/timed
	@mkdir -p $(LOGS)
	@{ failed=""; \
	   $(foreach grade,$(FLOW_GRADE) $(OTHER_GRADE), \
	     echo "compare-timing: grade $(grade), $(TIMING_REPORTS_$(grade)) against $(COMPARE_SIGNOFF_$(grade))"; \
	     python3 scripts/compare_timing.py $(TIMING_REPORTS_$(grade)) $(COMPARE_SIGNOFF_$(grade)) \
	       && echo "compare-timing: grade $(grade) passed" \
	       || { echo "compare-timing: grade $(grade) failed"; failed="$$failed $(grade)"; };) \
	   if [ -n "$$failed" ]; then echo "compare-timing: FAIL at grade$$failed"; exit 1; fi; \
	   echo "compare-timing: PASS at grades $(FLOW_GRADE) and $(OTHER_GRADE)"; \
	 } 2>&1 | tee $(LOGS)/compare_timing.log
