# Comrie-BTBP directed test cases

BUILD ?= build/btbp
LOGS ?= $(BUILD)/logs
BENCH_LIST ?= tb/bench.f
CASES_SOURCES := $(sort $(wildcard tests/cases/*_tb.sv))
CASES_LISTED ?= footprint_issue_tb footprint_mbist_tb counter_clear_tb install_stall_tb install_wait_tb
CASES_RTL ?= rtl
CASES_WORK ?= $(BUILD)/cases
CASES_TIMEOUT ?= 120
CASES_NETLIST_TIMEOUT ?= 300
CASES_SIM_RUN ?= SIM=$(SIM) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) sh tools/sim.sh

# Cases of a change made by an ECO
# They fail on the frozen RTL by design, so make cases leaves them out, and
# the ECO's targets run them on its patched copy and on its netlist.
CASES_ECO ?= lookup_off_tb
CASES_FROZEN := $(filter-out $(patsubst %,tests/cases/%.sv,$(CASES_ECO)),$(CASES_SOURCES))

.PHONY: cases

# Run the given cases on a file list and judge each log
# Arguments: rtl or gates, file list, sources, what they run on, log,
# simulator arguments after the source. Each case has its own module as the
# top and its log beside the file list. A case passes only on exit 0 with its
# PASS line and no FAIL line. Every case runs before the verdict.
define cases_run
	@mkdir -p $(dir $(5))
	@{ failed=""; passed=0; \
	   for source in $(3); do \
	     name=$$(basename $$source .sv); log=$(dir $(2))$$name.log; \
	     echo "cases: $$name on $(4), log in $$log"; \
	     start=$$(date +%s); \
	     timeout $(CASES_TIMEOUT) env $(CASES_SIM_RUN) $(1) $(2) $$name $$source $(6) 2>&1 \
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
	   if [ -n "$$failed" ]; then echo "FAIL: cases on $(4), failing:$$failed"; exit 1; fi; \
	   echo "PASS: cases on $(4), $$passed passed"; \
	 } 2>&1 | tee $(5)
endef

# Check the sources and write the file list of the RTL in a folder
# Arguments: RTL folder, work folder, cases that must be present. A case
# reads the bench's sources without the testbench and the reference model,
# with the given folder in place of rtl/, so that a changed copy of the RTL
# can be run as well. Every listed case must be present, so that a lost file
# fails rather than leaving its case out.
define cases_rtl_list
	@mkdir -p $(2) $(LOGS)
	@test -n "$(CASES_SOURCES)" || { echo "FAIL: cases, no test in tests/cases"; exit 1; }
	@for name in $(3); do \
	   test -s tests/cases/$$name.sv || { echo "FAIL: cases, listed case tests/cases/$$name.sv is missing"; exit 1; }; \
	 done
	@test -s $(BENCH_LIST) || { echo "FAIL: cases, no file list $(BENCH_LIST)"; exit 1; }
	@test -s $(1)/btbp.sv || { echo "FAIL: cases, no RTL in $(1)"; exit 1; }
	grep -v -E '^(tb/btbp_[a-z_]*tb\.sv|model/)' $(BENCH_LIST) | sed 's#^rtl/#$(1)/#' > $(2)/files.f
endef

# Keep the simulator's exit status through the log's pipe
cases: SHELL := /bin/bash
cases: .SHELLFLAGS := -o pipefail -c

# Run every case but those of an ECO on the RTL
cases:
	$(call cases_rtl_list,$(CASES_RTL),$(CASES_WORK),$(CASES_LISTED))
	$(call cases_run,rtl,$(CASES_WORK)/files.f,$(CASES_FROZEN),$(CASES_RTL),$(LOGS)/cases.log)

# Run one case on a netlist with the kit's cell models in place of the RTL
# Arguments: case, netlist, work folder, log. The cell models are written as
# for the scan shift check, with every threshold flavour and a register
# delay. The package and the macro models come from the bench's list. The
# case is built with BTBP_GATES, which leaves out its probes of the RTL's
# hierarchy, and it has its own time limit.
define case_netlist_run
	@mkdir -p $(3)
	@test -s tests/cases/$(1).sv || { echo "FAIL: case $(1), tests/cases/$(1).sv is missing"; exit 1; }
	@test -s $(2) || { echo "FAIL: case $(1), no netlist $(2)"; exit 1; }
	PYTHONPATH=scripts python3 -B -c 'import sys; from pathlib import Path; from scan_shift import write_models; \
	  write_models(Path(sys.argv[1]), Path(sys.argv[2]))' $(PLATFORM_DIR) $(3)
	{ echo $(abspath $(3)/cells.v); \
	  grep -E '(^|/)rtl/btbp_pkg\.sv$$' $(BENCH_LIST); \
	  grep -v -E '(^|/)rtl/|/stdcell/|^model/|^tb/btbp_[a-z_]*tb\.sv' $(BENCH_LIST); \
	  echo $(abspath $(2)); } > $(3)/files.f
	$(call cases_run,gates,$(3)/files.f,tests/cases/$(1).sv,$(2),$(4),+define+BTBP_GATES)
endef
