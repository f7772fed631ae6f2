# Own checks of ECO 1 on its layout and its patched copy
# make signoff runs each check of the release here with the ECO's folder.

include tools/tools.mk

BUILD := build/btbp_eco1
LOGS := $(BUILD)/logs
BENCH_LIST := $(BUILD)/src/bench.f
BENCH_DESIGN := $(BUILD)/src/design.json
export BUILD_DIR := $(BUILD)
export PLATFORM_DIR

include scripts/checks.mk

.PHONY: check-floorplan locked-bench

# Floorplan and scan targets on the finished ECO layout, with the clock tree
# and hold cells left out of the utilization figure
check-floorplan: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	FLOORPLAN_CHECK_INPUT=$(BUILD)/final.odb FLOORPLAN_CHECK_FINISHED=1 $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	 status=$$?; grep "^check:" $(LOGS)/check_floorplan.log; exit $$status

# The release's testbench and model, unchanged, on the patched RTL
locked-bench: $(BUILD)/locked_src/design.json
	@mkdir -p $(LOGS)
	SIM=$(SIM) THREADS=$(THREADS) python3 scripts/eco_locked_bench.py $(BUILD)/locked_src $(BUILD)/locked_bench 2>&1 | tee $(LOGS)/locked_bench.log

# Keep the check's exit status through the log's pipe
locked-bench: SHELL := /bin/bash
locked-bench: .SHELLFLAGS := -o pipefail -c
