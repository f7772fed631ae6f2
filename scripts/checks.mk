# Comrie-BTBP checks of the routed block

BUILD ?= build/btbp
LOGS ?= $(BUILD)/logs
CHECK_SIM_RUN = SIM=$(SIM) THREADS=$(THREADS) sh tools/sim.sh
VT_LIMIT ?= 35
TOOL_NOISE := '^\[(INFO|WARNING) |^  |generated-by:'

.PHONY: scan-shift check-vt clock-report four-state

# Keep a failing stage's exit status through the log's pipe
scan-shift check-vt clock-report four-state: SHELL := /bin/bash
scan-shift check-vt clock-report four-state: .SHELLFLAGS := -o pipefail -c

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
