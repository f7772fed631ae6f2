# Comrie-BTBP directed test cases

BUILD ?= build/btbp
LOGS ?= $(BUILD)/logs
BENCH_LIST ?= tb/bench.f
CASES_SOURCES := $(sort $(wildcard tests/cases/*_tb.sv))
CASES_LISTED ?= footprint_issue_tb footprint_mbist_tb counter_clear_tb install_stall_tb install_wait_tb
CASES_RTL ?= rtl
CASES_WORK ?= $(BUILD)/cases
CASES_TIMEOUT ?= 120
CASES_SIM_RUN ?= SIM=$(SIM) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) sh tools/sim.sh

.PHONY: cases

# Keep the simulator's exit status through the log's pipe
cases: SHELL := /bin/bash
cases: .SHELLFLAGS := -o pipefail -c

# Run every case on the RTL, each with its own module as the top
# Every case in CASES_LISTED must be present, so that a lost file fails
# rather than leaving its case out.
# A case reads the bench's sources without the testbench and the reference
# model, with CASES_RTL in place of rtl/, so that a changed copy of the RTL
# can be run as well. A case passes only on exit 0 with its PASS line and no
# FAIL line. Every case runs before the verdict.
cases:
	@mkdir -p $(CASES_WORK) $(LOGS)
	@test -n "$(CASES_SOURCES)" || { echo "FAIL: cases, no test in tests/cases"; exit 1; }
	@for name in $(CASES_LISTED); do \
	   test -s tests/cases/$$name.sv || { echo "FAIL: cases, listed case tests/cases/$$name.sv is missing"; exit 1; }; \
	 done
	@test -s $(BENCH_LIST) || { echo "FAIL: cases, no file list $(BENCH_LIST)"; exit 1; }
	@test -s $(CASES_RTL)/btbp.sv || { echo "FAIL: cases, no RTL in $(CASES_RTL)"; exit 1; }
	grep -v -E '^(tb/btbp_[a-z_]*tb\.sv|model/)' $(BENCH_LIST) | sed 's#^rtl/#$(CASES_RTL)/#' > $(CASES_WORK)/files.f
	@{ failed=""; passed=0; \
	   for source in $(CASES_SOURCES); do \
	     name=$$(basename $$source .sv); log=$(CASES_WORK)/$$name.log; \
	     echo "cases: $$name on $(CASES_RTL), log in $$log"; \
	     start=$$(date +%s); \
	     timeout $(CASES_TIMEOUT) env $(CASES_SIM_RUN) rtl $(CASES_WORK)/files.f $$name $$source 2>&1 \
	       | tee $$log | grep --line-buffered -E "^[a-z_ ]+: |^ERROR|: error:"; \
	     status=$${PIPESTATUS[0]}; seconds=$$(( $$(date +%s) - start )); problems=""; \
	     test $$status -eq 0 || problems="$$problems, simulator exit $$status"; \
	     test $$status -ne 124 || problems="$$problems (time limit of $(CASES_TIMEOUT) s)"; \
	     grep -q -E "^[a-z_ ]+: PASS$$" $$log || problems="$$problems, no PASS line"; \
	     ! grep -q -E "^[a-z_ ]+: FAIL" $$log || problems="$$problems, a FAIL line"; \
	     if [ -n "$$problems" ]; then \
	       echo "FAIL: case $$name after $$seconds s$$problems"; failed="$$failed $$name"; \
	     else \
	       echo "PASS: case $$name, $$seconds s"; passed=$$((passed + 1)); \
	     fi; \
	   done; \
	   if [ -n "$$failed" ]; then echo "FAIL: cases on $(CASES_RTL), failing:$$failed"; exit 1; fi; \
	   echo "PASS: cases on $(CASES_RTL), $$passed passed"; \
	 } 2>&1 | tee $(LOGS)/cases.log
