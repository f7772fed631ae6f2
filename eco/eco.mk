# ECO 2: LOOKUP_OFF on the release 2.0 layout

ECO := build/btbp_eco2
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/lookup_off_rtl.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_LOGS := $(ECO)/logs

# Run an ECO stage with its log and runtime in the ECO's own folder
define run_eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO)/reports
	@echo "$(1): running, log in $(ECO_LOGS)/$(1).log"
	@start=$$(date +%s); $(2) > $(ECO_LOGS)/$(1).log 2>&1; status=$$?; \
	 echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee $(ECO)/reports/$(1).time; \
	 test $$status -eq 0 || { tail -20 $(ECO_LOGS)/$(1).log; exit $$status; }
endef

.PHONY: eco-src eco-synth cases-eco case-lookup-off-netlist

# Patched copy of the sources
# Only the RTL is patched. The testbench and reference model are copied as
# they are, and the copy's design.json and file list name the copied files.
$(ECO)/src.key: FORCE
	@mkdir -p $(ECO)
	$(call stage_key,eco/eco.mk $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/*.f tb/macros/*.v) model/btbp_model.sv design.json)

$(ECO_SRC)/design.json: $(ECO)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  fix = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  d["model"] = fix(d["model"]); json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)
	sed -E 's#^(rtl|tb|model)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/bench.f > $(ECO_SRC)/bench.f
	@echo "eco-src: patched copy in $(ECO_SRC)"

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL with the settings and grade of release 2.0
$(ECO)/synth.key: $(ECO_SRC)/design.json FORCE
	$(call stage_key,$(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,slots=$(SLOTS) grade=$(FLOW_GRADE))

$(ECO)/synth.v: $(ECO)/synth.key
	$(call run_eco_stage,eco_synth,$(SYNTH_RUN) top=$(DESIGN) out=$(ECO) sdc=$(SDC) slots=$(SLOTS) $(ECO_RTL))

eco-synth: $(ECO)/synth.v

# Directed cases on the patched RTL, those of the ECO included
cases-eco: SHELL := /bin/bash
cases-eco: .SHELLFLAGS := -o pipefail -c

cases-eco: $(ECO_SRC)/design.json
	$(call cases_rtl_list,$(ECO_SRC)/rtl,$(ECO)/cases,$(CASES_LISTED) $(CASES_ECO))
	$(call cases_run,rtl,$(ECO)/cases/files.f,$(CASES_SOURCES),$(ECO_SRC)/rtl,$(ECO_LOGS)/cases.log)

# LOOKUP_OFF case on a netlist
# NETLIST given to make names the netlist. Otherwise the case runs on the
# ECO's routed netlist, and not on the release's, which the macro clock check
# takes by default.
CASE_NETLIST = $(if $(filter file undefined default,$(origin NETLIST)),$(ECO)/final.v,$(NETLIST))

case-lookup-off-netlist: SHELL := /bin/bash
case-lookup-off-netlist: .SHELLFLAGS := -o pipefail -c
case-lookup-off-netlist: CASES_TIMEOUT = $(CASES_NETLIST_TIMEOUT)

case-lookup-off-netlist:
	$(call case_netlist_run,lookup_off_tb,$(CASE_NETLIST),$(ECO)/case_netlist,$(ECO_LOGS)/case_lookup_off_netlist.log)

# Run-time copies of the register libraries for the ECO's timing
$(ECO)/liberty/copied: $(BUILD)/liberty/copied
	rm -rf $(ECO)/liberty
	mkdir -p $(ECO)
	cp -r $(BUILD)/liberty $(ECO)/liberty

# Edits from the spare cells
# The script finds the nets by function on the base's routed layout and takes
# the nearest free spare of each kind, so it reruns when that layout changes.
$(ECO)/edits.key: $(BUILD)/final.odb FORCE
	$(call stage_key,$(BUILD)/final.def scripts/eco_lookup_off.py,kit=$(PLATFORM_DIR))

$(ECO)/eco_edits.tsv: $(ECO)/edits.key
	$(call run_eco_stage,eco_edits,python3 scripts/eco_lookup_off.py --def $(BUILD)/final.def \
	  --liberty $(PLATFORM_DIR)/lib/NLDM --edits $@ --report $(ECO)/reports/eco_spares.tsv)

# Rewire on the base's routed database and route the changed nets alone
$(ECO)/route.key: $(ECO)/eco_edits.tsv FORCE
	$(call stage_key,$(ECO)/eco_edits.tsv $(BUILD)/final.def $(FLOW_COMMON) flow/btbp/eco_lookup_off.tcl,grade=$(FLOW_GRADE))

$(ECO)/eco_routed.def: $(ECO)/route.key
	$(call run_eco_stage,eco_route,ECO_STAGE=edit ECO_BASE_DIR=$(BUILD) ECO_EDITS=$(ECO)/eco_edits.tsv BUILD_DIR=$(ECO) \
	  $(PNR_RUN) flow/btbp/eco_lookup_off.tcl)

# Splice the routed nets into the edited layout, repair, save and extract it
# The ECO takes no scan flop, so the base's chain report is the ECO's.
$(ECO)/final.key: $(ECO)/eco_routed.def FORCE
	$(call stage_key,$(ECO)/eco_routed.def $(ECO)/eco_edited.def scripts/eco_splice.py flow/btbp/eco_lookup_off.tcl $(EXTRACT_SCRIPTS),grade=$(FLOW_GRADE))

$(ECO)/final.odb: $(ECO)/final.key $(ECO)/liberty/copied
	$(call run_eco_stage,eco_splice,python3 scripts/eco_splice.py $(ECO)/eco_edited.def $(ECO)/eco_routed.def \
	  $(ECO)/eco_nets.txt $(ECO)/eco_spliced.def)
	$(call run_eco_stage,eco_finish,ECO_STAGE=final ECO_BASE_DIR=$(BUILD) BUILD_DIR=$(ECO) $(PNR_RUN) flow/btbp/eco_lookup_off.tcl)
	cp $(BUILD)/reports/scan_chains.txt $(ECO)/reports/scan_chains.txt

# Time the ECO layout at both grades
$(ECO)/reports/timing/timed: $(ECO)/final.odb
	$(call run_eco_stage,eco_timing,$(call time_layout,$(ECO)))
	@touch $@

# GDS of the ECO layout
$(ECO)/gds.key: $(ECO)/final.odb FORCE
	$(call stage_key,$(ECO)/final.def scripts/def2gds.py $(GDS_LEFS) $(GDS_CELLS))

$(ECO)/final.gds: $(ECO)/gds.key
	$(call run_eco_stage,eco_gds,klayout -zz -r scripts/def2gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd black_boxes='fakeram_.*' \
	  -rd def=$(ECO)/final.def -rd gds=$@ -rd top=$(DESIGN))

.PHONY: eco eco-finish
eco: $(ECO)/final.odb

eco-finish: $(ECO_SRC)/design.json $(ECO)/synth.v $(ECO)/final.gds $(ECO)/reports/timing/timed

# Spare cells left near each unit after the ECO
.PHONY: spare-plan
spare-plan: $(ECO)/final.odb
	@mkdir -p $(ECO_LOGS)
	python3 scripts/spare_plan.py $(ECO)/final.def --taken $(ECO)/reports/eco_spares.tsv 2>&1 | tee $(ECO_LOGS)/spare_plan.log; \
	 exit $${PIPESTATUS[0]}
spare-plan: SHELL := /bin/bash

# Timing of the paths that ECO 2 changed, on the base and the ECO layout
# One session a layout, grade and corner (scripts/eco_paths.tcl); the lines
# go to reports/eco_paths.txt in the ECO's build. A session that fails or
# prints no line for a group fails the target.
.PHONY: eco-paths
eco-paths: $(BUILD)/final.odb $(ECO)/final.odb
	@mkdir -p $(ECO_LOGS); status=0; : > $(ECO)/reports/eco_paths.txt; \
	 for layout in $(BUILD) $(ECO); do for grade in 1g25 1g125; do for corner in slow fast; do \
	   log=$(ECO_LOGS)/eco_paths_$$(basename $$layout)_$${grade}_$$corner.log; \
	   BUILD_DIR=$$layout BTBP_GRADE=$$grade TIMING_CORNER=$$corner $(TIMING_RUN) scripts/eco_paths.tcl > $$log 2>&1 || status=1; \
	   n=$$(grep -c "^eco path:" $$log); [ "$$n" = 7 ] || { echo "eco-paths: FAIL: $$n of 7 groups in $$log"; status=1; }; \
	   grep "^eco path:" $$log | sed "s#^eco path: #$$(basename $$layout)\t#" >> $(ECO)/reports/eco_paths.txt; \
	 done; done; done; \
	 cat $(ECO)/reports/eco_paths.txt; exit $$status

# Picture of the changed wires and the spares taken, copied to doc/
.PHONY: eco-picture
eco-picture: $(ECO)/final.odb
	klayout -zz -r scripts/eco_picture.py -rd layout_def=$(ECO)/final.def -rd nets=$(ECO)/eco_nets.txt \
	  -rd spares=$(ECO)/reports/eco_spares.tsv -rd png=$(ECO)/reports/eco_layout.png
	cp $(ECO)/reports/eco_layout.png doc/btbp_eco2.png
