# MBIST pattern of the hand-off views

MBIST_WORK := $(BUILD)/mbist_pattern
MBIST_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SIM=$(SIM) THREADS=$(THREADS) python3 scripts/mbist_pattern.py

.PHONY: views-mbist

views-mbist: SHELL := /bin/bash
views-mbist: .SHELLFLAGS := -o pipefail -c

# Record the run on the RTL, write the pattern and replay it on the routed netlist
views-mbist: $(BUILD)/final.odb
	@mkdir -p $(VIEWS) $(MBIST_WORK)
	@echo "views-mbist: log in $(VIEWS)/mbist.log"
	$(MBIST_RUN) write --pattern $(VIEWS)/btbp_mbist.pat --work $(MBIST_WORK) 2>&1 | tee $(VIEWS)/mbist.log
	$(MBIST_RUN) check --pattern $(VIEWS)/btbp_mbist.pat --netlist $(BUILD)/final.v --work $(MBIST_WORK) \
	  2>&1 | tee -a $(VIEWS)/mbist.log
