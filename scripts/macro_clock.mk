# Comrie-BTBP macro clock gating check

BUILD ?= build/btbp
LOGS ?= $(BUILD)/logs
BENCH_LIST ?= tb/bench.f
CHECK_SIM_RUN ?= SIM=$(SIM) THREADS=$(THREADS) sh tools/sim.sh
NETLIST ?= $(BUILD)/final.v
MACRO_CLOCK_WORK ?= $(BUILD)/macro_clock
MACRO_CLOCK_MONITOR := tests/macro_clock_monitor.sv
MACRO_ENABLE_MONITOR := tests/macro_enable_monitor.sv
MACRO_COUNT ?= 20
MACRO_CLOCK_TIMEOUT ?= 600
MACRO_CLOCK_TESTS ?= workload mbist core_reset

# Lines that close each run in its log, ahead of BENCH PASS
MACRO_CLOCK_END_workload := ^workload: finished at cycle
MACRO_CLOCK_END_mbist := ^FIGURE mbist_cycles [0-9]+$$
MACRO_CLOCK_END_core_reset := ^core_reset: [0-9]+ resets within a gap of 15,

# Cycles in test mode that a run may hold
# The core reset run takes one reset with test_mode set, and the monitor
# leaves those cycles out because test mode opens every clock gate.
MACRO_CLOCK_TEST_MODE_core_reset := 5

# Plusargs a run needs besides its name
MACRO_CLOCK_ARGS_mbist_fault := +ram_fault=u_bank5
MACRO_CLOCK_ARGS_random := +seed=1

.PHONY: macro-clock-rtl macro-clock-netlist

# Keep the simulator's exit status through the log's pipe
macro-clock-rtl macro-clock-netlist: SHELL := /bin/bash
macro-clock-rtl macro-clock-netlist: .SHELLFLAGS := -o pipefail -c

# Run every listed test with the monitor bound into every macro, and judge each log
# Arguments: rtl or gates, work folder, design name, log name, plusargs of
# the design. A run fails unless it reaches its closing line and the bench's
# own pass, sees every macro and reports no mismatch. Every run is made
# before the verdict.
define macro_clock_run
	@{ run() { \
	     name=$$1; closing=$$2; allowed=$$3; shift 3; work=$(2)/$$name; log=$$work/simulation.log; mkdir -p $$work; \
	     echo "macro clock: $$name run on $(3), log in $$log"; \
	     start=$$(date +%s); \
	     timeout $(MACRO_CLOCK_TIMEOUT) env $(CHECK_SIM_RUN) $(1) $(2)/files.f btbp_tb +test=$$name +macros=$(MACRO_COUNT) \
	       +test_mode_cycles=$$allowed $(5) "$$@" 2>&1 \
	       | tee $$log | grep --line-buffered -E "^(macro clock|$$name):|^(BENCH|MACRO CLOCK|FIGURE) |^ERROR|: error:"; \
	     status=$${PIPESTATUS[0]}; seconds=$$(( $$(date +%s) - start )); problems=""; \
	     test $$status -eq 0 || problems="$$problems, simulator exit $$status"; \
	     test $$status -ne 124 || problems="$$problems (time limit of $(MACRO_CLOCK_TIMEOUT) s)"; \
	     grep -q "^$$name: finished at cycle" $$log || problems="$$problems, $$name did not finish"; \
	     grep -q -E "$$closing" $$log || problems="$$problems, no line matching '$$closing'"; \
	     grep -qx 'BENCH PASS' $$log || problems="$$problems, no BENCH PASS"; \
	     grep -q "^macro clock: run $$name, $(MACRO_COUNT) macros," $$log || problems="$$problems, not $(MACRO_COUNT) macros seen"; \
	     grep -qx 'MACRO CLOCK PASS' $$log || problems="$$problems, no MACRO CLOCK PASS"; \
	     errors=$$(grep -c -E '^(ERROR|FATAL)|: (error|fatal):' $$log); \
	     test $$errors -eq 0 || problems="$$problems, $$errors simulator errors"; \
	     if [ -n "$$problems" ]; then \
	       echo "FAIL: macro clock, $$name run on $(3) after $$seconds s$$problems"; failed="$$failed $$name"; \
	     else \
	       echo "PASS: macro clock, $$name run on $(3), $(MACRO_COUNT) macros, $$seconds s"; \
	     fi; \
	   }; \
	   failed=""; \
	   $(foreach test,$(MACRO_CLOCK_TESTS),run $(test) '$(or $(MACRO_CLOCK_END_$(test)),^$(test): finished at cycle)' \
	     $(or $(MACRO_CLOCK_TEST_MODE_$(test)),0) $(MACRO_CLOCK_ARGS_$(test));) \
	   test -n "$(strip $(MACRO_CLOCK_TESTS))" || failed=" (no test listed)"; \
	   if [ -n "$$failed" ]; then echo "FAIL: macro clock on $(3), failing runs:$$failed"; exit 1; fi; \
	   echo "PASS: macro clock on $(3), runs $(strip $(MACRO_CLOCK_TESTS))"; \
	 } 2>&1 | tee $(LOGS)/$(4).log
endef

# RTL with the bench's file list and the kit's clock gate model
# The enable monitor binds into the bank and the footprint table, which only
# the RTL has, and must enrol every macro's enable.
macro-clock-rtl:
	@mkdir -p $(MACRO_CLOCK_WORK)/rtl $(LOGS)
	{ cat $(BENCH_LIST); echo $(MACRO_CLOCK_MONITOR); echo $(MACRO_ENABLE_MONITOR); } > $(MACRO_CLOCK_WORK)/rtl/files.f
	$(call macro_clock_run,rtl,$(MACRO_CLOCK_WORK)/rtl,the RTL,macro_clock_rtl,+enable_ways=$(MACRO_COUNT))

# Routed netlist with the kit's cell models in place of the RTL
# The bench's package, macro models, reference model and testbench stay. The
# cell models are written as for the scan shift check, with every threshold
# flavour and a register delay.
macro-clock-netlist:
	@mkdir -p $(MACRO_CLOCK_WORK)/netlist $(LOGS)
	@test -s $(NETLIST) || { echo "FAIL: macro clock, no netlist $(NETLIST)"; exit 1; }
	PYTHONPATH=scripts python3 -B -c 'import sys; from pathlib import Path; from scan_shift import write_models; \
	  write_models(Path(sys.argv[1]), Path(sys.argv[2]))' $(PLATFORM_DIR) $(MACRO_CLOCK_WORK)/netlist
	{ echo $(abspath $(MACRO_CLOCK_WORK)/netlist/cells.v); \
	  grep -E '(^|/)rtl/btbp_pkg\.sv$$' $(BENCH_LIST); \
	  grep -v -E '(^|/)rtl/|/stdcell/' $(BENCH_LIST); \
	  echo $(abspath $(NETLIST)); echo $(MACRO_CLOCK_MONITOR); } > $(MACRO_CLOCK_WORK)/netlist/files.f
	$(call macro_clock_run,gates,$(MACRO_CLOCK_WORK)/netlist,$(NETLIST),macro_clock_netlist)
