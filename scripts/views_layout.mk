# Layout views of the finished block

VIEWS ?= $(BUILD)/views
VIEWS_CHECK_TIME := 600

# The keep-out, 24 um square at the southeast core corner (the specification,
# Floorplan), is obstructed below M5 out to the die edges.
KEEP_OUT_BOX := 268.14 0 294.30 26.16
KEEP_OUT_LAYERS := M1 M2 M3 M4
SCAN_CHAIN_COUNT := 16
SCAN_CHAIN_BALANCE := 0.05

.PHONY: views-layout

# Keep a failing step's exit status through the log's pipe
views-layout: SHELL := /bin/bash
views-layout: .SHELLFLAGS := -o pipefail -c

views-layout: $(BUILD)/final.odb $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	@echo "views-layout: copying the stream, netlist and parasitics to $(VIEWS)"
	cp $(BUILD)/final.gds $(VIEWS)/btbp.gds
	cp $(BUILD)/final.v $(VIEWS)/btbp.v
	cp $(BUILD)/final.spef $(VIEWS)/btbp.spef
	@echo "views-layout: writing the abstract and the pin order, log in $(VIEWS)/layout.log"
	@VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/btbp/views.tcl > $(VIEWS)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS)/layout.log; exit 1; }
	@grep -h "^views:" $(VIEWS)/layout.log
	python3 scripts/scan_description.py --netlist $(VIEWS)/btbp.v --out $(VIEWS)/btbp_scan_chains.txt \
	  2>&1 | tee $(VIEWS)/scan_description.log
	@failed=""; \
	 timeout $(VIEWS_CHECK_TIME) python3 scripts/check_layout_views.py abstract --lef $(VIEWS)/btbp.lef \
	   --def $(BUILD)/final.def --keep-out "$(KEEP_OUT_BOX)" --keep-out-layers "$(KEEP_OUT_LAYERS)" \
	   2>&1 | tee $(VIEWS)/check_abstract.log || failed="$$failed abstract"; \
	 timeout $(VIEWS_CHECK_TIME) python3 scripts/check_layout_views.py pins --pins $(VIEWS)/btbp_pins.txt \
	   --def $(BUILD)/final.def 2>&1 | tee $(VIEWS)/check_pins.log || failed="$$failed pins"; \
	 timeout $(VIEWS_CHECK_TIME) python3 scripts/check_layout_views.py scan --description $(VIEWS)/btbp_scan_chains.txt \
	   --report $(BUILD)/reports/scan_chains.txt --chains $(SCAN_CHAIN_COUNT) --balance $(SCAN_CHAIN_BALANCE) \
	   2>&1 | tee $(VIEWS)/check_scan.log || failed="$$failed scan"; \
	 if [ -n "$$failed" ]; then echo "views-layout: FAIL:$$failed"; exit 1; fi; \
	 echo "views-layout: PASS, abstract, pins and scan checks"
