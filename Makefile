# Comrie-BTBP build

include tools/tools.mk

DESIGN := btbp
SLOTS ?= 16
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
RTL := rtl/btbp_pkg.sv $(filter-out rtl/btbp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/btbp_func.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/btbp/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) $(CONSTRAINTS) tools/tools.mk

export BUILD_DIR := $(BUILD)
export PLATFORM_DIR

# Speed grade of the layout
# One layout serves both grades. It is built to the 1.25 GHz grade's
# constraints, the tighter ones, and signed off against each grade's
# configuration in signoff/.
FLOW_GRADE := 1g25
export BTBP_GRADE := $(FLOW_GRADE)
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_1g25

.PHONY: all synth floorplan place cts route vt hold finish gds signoff ci-flow equiv early check-floorplan check-utilization area-split pictures clean FORCE
all: place

# Stage keys
# A key holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns when its inputs' content changes and not
# when their dates do. Only the content is hashed, so a build copied to
# another folder keeps its keys.
define stage_key
	@mkdir -p $(BUILD)/reports $(LOGS)
	@{ for file in $(1); do sha256sum < $$file || echo missing; done; echo '$(2)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# Run a stage with its log and its runtime
define run_stage
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	 echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee $(BUILD)/reports/$(1).time; \
	 test $$status -eq 0 || { tail -20 $(LOGS)/$(1).log; exit $$status; }
endef

# Synthesis
$(BUILD)/synth.key: FORCE
	$(call stage_key,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,slots=$(SLOTS) grade=$(FLOW_GRADE))

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(call run_stage,synth,$(SYNTH_RUN) top=$(DESIGN) out=$(BUILD) sdc=$(SDC) slots=$(SLOTS) $(RTL))

synth: $(BUILD)/synth.v

# Run-time copies of the register libraries
LIBERTY_COPIES := scripts/liberty_copies.py

$(BUILD)/liberty.key: FORCE
	$(call stage_key,$(LIBERTY_COPIES),kit=$(PLATFORM_DIR))

$(BUILD)/liberty/copied: $(BUILD)/liberty.key
	$(call run_stage,liberty,python3 $(LIBERTY_COPIES) --kit $(PLATFORM_DIR)/lib/NLDM --out $(BUILD)/liberty)
	@touch $@

# Floorplan, power grid and scan flops
$(BUILD)/floorplan.key: $(BUILD)/synth.v $(BUILD)/liberty/copied FORCE
	$(call stage_key,$(BUILD)/synth.v $(FLOW_COMMON) $(LIBERTY_COPIES) flow/btbp/init.tcl flow/btbp/floorplan.tcl flow/btbp/pdn.tcl flow/btbp/scan_swap.tcl,grade=$(FLOW_GRADE))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(call run_stage,floorplan,$(PNR_RUN) flow/btbp/init.tcl)

floorplan: $(BUILD)/floorplan.odb

# Placement and scan stitch
$(BUILD)/place.key: $(BUILD)/floorplan.odb FORCE
	$(call stage_key,$(BUILD)/floorplan.def $(FLOW_COMMON) $(LIBERTY_COPIES) flow/btbp/place.tcl flow/btbp/spares.tcl flow/btbp/macro_names.tcl flow/btbp/scan_procs.tcl flow/btbp/scan_stitch.tcl,grade=$(FLOW_GRADE))

$(BUILD)/place.odb: $(BUILD)/place.key
	$(call run_stage,place,$(PNR_RUN) flow/btbp/place.tcl)

place: $(BUILD)/place.odb

# Clock tree
$(BUILD)/cts.key: $(BUILD)/place.odb FORCE
	$(call stage_key,$(BUILD)/place.def $(FLOW_COMMON) $(LIBERTY_COPIES) flow/btbp/clock.tcl flow/btbp/scan_procs.tcl flow/btbp/scan_restitch.tcl $(CLOCK_SKEW_HOOK),grade=$(FLOW_GRADE))

$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(call run_stage,cts,$(PNR_RUN) flow/btbp/clock.tcl)

cts: $(BUILD)/cts.odb

# Routing
$(BUILD)/route.key: $(BUILD)/cts.odb FORCE
	$(call stage_key,$(BUILD)/cts.def $(FLOW_COMMON) $(LIBERTY_COPIES) flow/btbp/route.tcl,grade=$(FLOW_GRADE))

$(BUILD)/route.odb: $(BUILD)/route.key
	$(call run_stage,route,$(PNR_RUN) flow/btbp/route.tcl)

route: $(BUILD)/route.odb

# Extraction and final timing by OpenROAD
# The stages from here on extract with OpenROAD's extractor, the one that
# the sign-off uses, and the final timing runs in OpenROAD one mode and one
# corner a session, three sessions at a time.
export EXTRACT_RUN := openroad -no_init -no_splash -threads 1 -exit
TIMING_RUN := openroad -no_init -no_splash -threads 1 -exit
EXTRACT_SCRIPTS := flow/btbp/extract.tcl

# Threshold assignment on the extracted wires of the routed block
# It comes before hold repair, so that repair sees the final cells. A swap
# between flavours keeps the footprint and pins, so nothing is routed again.
$(BUILD)/vt.key: $(BUILD)/route.odb FORCE
	$(call stage_key,$(BUILD)/route.def $(FLOW_COMMON) $(LIBERTY_COPIES) $(EXTRACT_SCRIPTS) flow/btbp/vt.tcl,grade=$(FLOW_GRADE))

$(BUILD)/vt.odb: $(BUILD)/vt.key
	$(call run_stage,vt,$(PNR_RUN) flow/btbp/vt.tcl)

vt: $(BUILD)/vt.odb

# Hold repair on the extracted wires of the routed block
$(BUILD)/hold.key: $(BUILD)/vt.odb FORCE
	$(call stage_key,$(BUILD)/vt.def $(FLOW_COMMON) $(LIBERTY_COPIES) $(EXTRACT_SCRIPTS) flow/btbp/hold.tcl,grade=$(FLOW_GRADE))

$(BUILD)/hold.odb: $(BUILD)/hold.key
	$(call run_stage,hold,$(PNR_RUN) flow/btbp/hold.tcl)

hold: $(BUILD)/hold.odb

# Fill, extraction and final timing
# Each session writes every mode's worst endpoints at SS and FF to
# reports/timing, which scripts/compare_timing.py holds against a sign-off
# run's folder.
$(BUILD)/final.key: $(BUILD)/hold.odb FORCE
	$(call stage_key,$(BUILD)/hold.def $(FLOW_COMMON) $(LIBERTY_COPIES) $(EXTRACT_SCRIPTS) flow/btbp/eco.tcl flow/btbp/timing.tcl,grade=$(FLOW_GRADE))

$(BUILD)/final.odb: $(BUILD)/final.key
	$(call run_stage,finish,$(PNR_RUN) flow/btbp/eco.tcl)

# Final timing at both grades
# The 1.125 GHz grade is timed on the same layout with BTBP_GRADE=1g125. Its
# sessions run first, and their reports are moved from reports/timing to
# reports/timing_1g125 before the flow grade's sessions start. timing.tcl
# keeps its one report folder because the finish stage's key hashes it.
OTHER_GRADE := $(filter-out $(FLOW_GRADE),1g125 1g25)
TIMING_REPORTS_$(FLOW_GRADE) := $(BUILD)/reports/timing
TIMING_REPORTS_$(OTHER_GRADE) := $(BUILD)/reports/timing_$(OTHER_GRADE)

# Time a finished layout in folder $(1) at both grades
# BUILD_DIR names the folder for the timing sessions.
define time_layout
BUILD_DIR=$(1) sh -c 'status=0; \
	  rm -rf $(1)/reports/timing_$(OTHER_GRADE); \
	  rm -f $(1)/reports/timing/final_*; \
	  for grade in $(OTHER_GRADE) $(FLOW_GRADE); do \
	    echo "timing: grade $$grade"; \
	    start=$$(date +%s); \
	    for corner in slow fast; do \
	      pids=""; \
	      for mode in func mbist shift; do \
	        BTBP_GRADE=$$grade TIMING_MODE=$$mode TIMING_CORNER=$$corner $(TIMING_RUN) flow/btbp/timing.tcl \
	          > $(1)/logs/timing_$${grade}_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	      done; \
	      for pid in $$pids; do wait $$pid || status=1; done; \
	    done; \
	    if [ $$grade = $(FLOW_GRADE) ]; then summary=final; else summary=final_$$grade; \
	      mkdir -p $(1)/reports/timing_$(OTHER_GRADE); \
	      mv $(1)/reports/timing/final_* $(1)/reports/timing_$(OTHER_GRADE)/ || status=1; \
	    fi; \
	    grep -h "^timing:" $(1)/logs/timing_$${grade}_*_slow.log $(1)/logs/timing_$${grade}_*_fast.log \
	      | sed "s/^timing:/timing $$grade:/" | tee $(1)/reports/$$summary.wns.rpt; \
	    test $$(wc -l < $(1)/reports/$$summary.wns.rpt) -eq 6 || status=1; \
	    echo "timing: grade $$grade timed in $$(( $$(date +%s) - start )) s"; \
	  done; \
	  exit $$status'
endef

$(BUILD)/reports/timing/timed: $(BUILD)/final.odb
	$(call run_stage,timing,$(call time_layout,$(BUILD)))
	@touch $@

# GDS of the finished block
# The cells' GDS is merged from the kit, and the fakeram macros, which have
# none, stay black boxes with their pins on the top.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/gds.key: $(BUILD)/final.odb FORCE
	$(call stage_key,$(BUILD)/final.def scripts/def2gds.py $(GDS_LEFS) $(GDS_CELLS))

$(BUILD)/final.gds: $(BUILD)/gds.key
	$(call run_stage,gds,klayout -zz -r scripts/def2gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd black_boxes='fakeram_.*' \
	  -rd def=$(BUILD)/final.def -rd gds=$@ -rd top=$(DESIGN))

gds: $(BUILD)/final.gds

finish: $(BUILD)/final.gds $(BUILD)/reports/timing/timed

# Continuous integration: through global placement, then the checks
# A check fails on an unconstrained endpoint, a misplaced macro or a floating
# supply pin (the stage's checks report), and on a constraint that matches
# nothing (the timer's warnings in the logs).
ci-flow: $(BUILD)/place.odb
	@echo "ci-flow: checking $(BUILD)/reports/global.checks.rpt and the logs"
	@cat $(BUILD)/reports/global.checks.rpt
	@! grep -h "^FAIL" $(BUILD)/reports/global.checks.rpt
	@! grep -h -E "SDC-[0-9]+" $(LOGS)/synth.log
	@! grep -h -E "STA-[0-9]+.*( not found|does nothing)" $(LOGS)/floorplan.log $(LOGS)/place.log
	@echo "ci-flow: passed"

# Equivalence of the placed netlist with the RTL
equiv: $(BUILD)/place.odb
	$(call run_stage,equiv,$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/place.v $(SLOTS) $(RTL))

# Sign-off's early checks on the placed design
# Both configurations run side by side, each with its own folder and log.
early: $(BUILD)/place.odb
	@pids=""; for config in $(SIGNOFF_CONFIGS); do \
	   echo "early: $$config, log in $(LOGS)/early_$$config.log"; \
	   signoff run signoff/$$config.toml --early $(BUILD)/place.def --out $(BUILD)/signoff_early_$$config \
	     > $(LOGS)/early_$$config.log 2>&1 & pids="$$pids $$!"; \
	 done; \
	 failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	 for config in $(SIGNOFF_CONFIGS); do grep -v '^        note:' $(LOGS)/early_$$config.log; done; \
	 test $$failed -eq 0

# Floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	$(call run_stage,check_floorplan,FLOORPLAN_CHECK_ITEMS=layout $(PNR_RUN) scripts/check_floorplan.tcl)

# Utilization at placement, apart from the other floorplan items
check-utilization: $(BUILD)/place.odb
	$(call run_stage,check_utilization,FLOORPLAN_CHECK_ITEMS=utilization $(PNR_RUN) scripts/check_floorplan.tcl)

# Area at placement by unit and flow step, added up to the utilization check
area-split: $(BUILD)/place.odb
	python3 scripts/area_split.py $(BUILD) --lef $(PLATFORM_DIR)/lef 2>&1 | tee $(LOGS)/area_split.log

# Targets tables of the README
# Written from the four sign-offs' reports and both layouts' own checks and
# views (make signoff, make views, make views-base first); TARGETS_RUN names
# the run in the tables' captions. The script fails on any figure it can't
# read.
TARGETS_RUN ?= this build
.PHONY: targets-table
targets-table:
	python3 scripts/targets_table.py --build build --run "$(TARGETS_RUN)" --readme README.rst

# Layout picture
# The placed and routed pictures are copied to doc/, where they are committed.
pictures: $(BUILD)/place.odb $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/btbp/picture.tcl > $(LOGS)/pictures.log 2>&1
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/btbp/picture.tcl >> $(LOGS)/pictures.log 2>&1
	cp $(BUILD)/reports/place.png doc/btbp_placed.png
	cp $(BUILD)/reports/final.png doc/btbp_layout.png
	@echo "pictures: $(BUILD)/reports/place.png, $(BUILD)/reports/final.png, doc/btbp_layout.png"

# Checks of the routed block
include scripts/checks.mk
include scripts/macro_clock.mk
include scripts/cases.mk

# Full build and sign-off
# The base is built first, and the ECO as well when one of its
# configurations is named. Then each sign-off run and the own checks of each
# layout named run to their end, even after a failure, and the target fails
# if any of them failed. A check that fails while signoff/pending lists it
# under its key (the check's name on the base, with -eco2 on the ECO), with
# its figure and cause, is reported as open, and the target then ends with
# OPEN. SIGNOFF_CONFIGS can name a subset of the runs, such as
# SIGNOFF_CONFIGS="btbp_eco2 btbp_1g25_eco2" for the ECO alone. The
# sign-off's own thread count is apart from the flow's, whose results depend
# on it. SIGNOFF_FLAGS can add --release or --record.
SIGNOFF_THREADS ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_RUN ?= signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
SIGNOFF_CHECKS := check-floorplan check-utilization area-split cases scan-shift check-vt hold-buffers clock-report four-state bank-bypass lockup-report \
  macro-clock-rtl macro-clock-netlist compare-timing bypass-proof
ECO_CHECKS := $(filter-out bypass-proof,$(SIGNOFF_CHECKS)) locked-bench spare-plan case-lookup-off-netlist

# List the sign-off runs in order, each into build/signoff/NAME
# The list is set for this target alone, so that early keeps the base's two.
signoff: SIGNOFF_CONFIGS = $(DESIGN)_1g25 $(DESIGN) $(DESIGN)_1g25_eco2 $(DESIGN)_eco2
signoff_base = $(filter-out %_eco2,$(SIGNOFF_CONFIGS))
signoff_eco = $(filter %_eco2,$(SIGNOFF_CONFIGS))

# Name the checks' make through a variable. A line that names $(MAKE) itself
# runs even under make -n, which would start the whole sign-off run.
CHECK_MAKE = $(MAKE) --no-print-directory

signoff:
	@test -n "$(strip $(SIGNOFF_CONFIGS))" || { echo "signoff: FAIL: SIGNOFF_CONFIGS names no configuration"; exit 1; }
	$(MAKE) finish $(if $(signoff_eco),eco-finish)
	@failed=""; open=""; \
	 for config in $(SIGNOFF_CONFIGS); do \
	   echo "signoff: running the sign-off of $$config, log in $(LOGS)/signoff_$$config.log"; \
	   $(SIGNOFF_RUN) signoff/$$config.toml > $(LOGS)/signoff_$$config.log 2>&1 || failed="$$failed sign-off:$$config"; \
	   tail -3 $(LOGS)/signoff_$$config.log; \
	 done; \
	 for check in $(if $(signoff_base),$(SIGNOFF_CHECKS)); do \
	   if ! $(CHECK_MAKE) $$check; then \
	     if grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	   fi; \
	 done; \
	 for check in $(if $(signoff_eco),$(ECO_CHECKS)); do \
	   if ! $(CHECK_MAKE) -f eco/eco_checks.mk $$check; then \
	     if grep -q "^$$check-eco2[[:space:]]" signoff/pending 2>/dev/null; then open="$$open $$check-eco2"; else failed="$$failed $$check-eco2"; fi; \
	   fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	 if [ -n "$$open" ]; then echo "signoff: OPEN, the sign-off passed and these checks are listed in signoff/pending:$$open"; exit 0; fi; \
	 echo "signoff: PASS, sign-off of $(strip $(SIGNOFF_CONFIGS)) and the own checks of $(if $(signoff_base),$(if $(signoff_eco),the base and the ECO,the base),the ECO)"

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration, the command that .ci/run calls
# The bench, its coverage and mutants on the RTL, then the flow through
# placement with its checks, equivalence and the early sign-off.
SIGNOFF_CI_OUT := $(BUILD)/signoff_ci

.PHONY: ci ci-bench
# The 1.25 GHz configuration's lock, design and bench checks run beside the
# main configuration's, which adds coverage and mutants.
ci-bench:
	@mkdir -p $(LOGS)
	@signoff run signoff/$(DESIGN)_1g25.toml --only lock,design,bench --out $(SIGNOFF_CI_OUT)_1g25 \
	   > $(LOGS)/ci_bench_1g25.log 2>&1 & grade=$$!; \
	 signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT); main=$$?; \
	 wait $$grade; other=$$?; \
	 cat $(LOGS)/ci_bench_1g25.log; \
	 test $$main -eq 0 -a $$other -eq 0

ci: ci-bench cases cases-eco macro-clock-rtl ci-flow equiv early check-floorplan
	@echo "ci: passed"

# Hand-off views
# Each part of the views has its own include. make views writes the views of
# release 2.1 from the ECO's layout, in build/btbp_eco2/views, and make
# views-base those of the base layout. Both then hold the abstract and the pin
# order to those of release 1.2, whose text is committed in
# runs/release_1_2_pins.txt.
VIEWS := $(BUILD)/views
RELEASE_PINS := runs/release_1_2_pins.txt

include scripts/views_layout.mk scripts/views_timing.mk scripts/views_mbist.mk

.PHONY: views views-base views-release
views: eco-finish
	$(MAKE) --no-print-directory -f eco/eco_views.mk views-layout views-timing views-mbist views-release
	@echo "views: release 2.1 written to build/btbp_eco2/views"

views-base: views-layout views-timing views-mbist
	$(MAKE) --no-print-directory views-release
	@echo "views: base written to $(VIEWS)"

# Keep a failing step's exit status through the pipe
views-release: SHELL := /bin/bash
views-release: .SHELLFLAGS := -o pipefail -c

# Compare the abstract's size and pins and the pin order with release 1.2
# The abstract's obstructions follow the wiring inside the core, so the text
# leaves them out. The committed copy's comment lines name its source.
views-release:
	python3 scripts/abstract_pins.py $(VIEWS) --out $(VIEWS)/abstract_pins.txt
	@test -s $(RELEASE_PINS) || { echo "views-release: FAIL, $(RELEASE_PINS) is missing or empty"; exit 1; }
	@grep -v '^#' $(RELEASE_PINS) | diff - $(VIEWS)/abstract_pins.txt > $(VIEWS)/release_pins.diff \
	  || { head -20 $(VIEWS)/release_pins.diff; \
	       echo "views-release: FAIL, the abstract or pin order differs from $(RELEASE_PINS), diff in $(VIEWS)/release_pins.diff"; exit 1; }
	@echo "views-release: PASS, size, pins and pin order equal release 1.2's ($$(sed -n 's/^pins \([0-9]*\) .*/\1/p' $(VIEWS)/abstract_pins.txt) pins)"

include scripts/formal.mk
include eco/eco.mk
