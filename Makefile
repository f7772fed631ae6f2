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

.PHONY: all synth floorplan place cts route hold finish gds signoff ci-flow equiv early check-floorplan pictures clean FORCE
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
	$(call stage_key,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,slots=$(SLOTS))

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(call run_stage,synth,$(SYNTH_RUN) top=$(DESIGN) out=$(BUILD) sdc=$(SDC) slots=$(SLOTS) $(RTL))

synth: $(BUILD)/synth.v

# Floorplan, power grid and scan flops
$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call stage_key,$(BUILD)/synth.v $(FLOW_COMMON) flow/btbp/init.tcl flow/btbp/floorplan.tcl flow/btbp/pdn.tcl flow/btbp/scan_swap.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(call run_stage,floorplan,$(PNR_RUN) flow/btbp/init.tcl)

floorplan: $(BUILD)/floorplan.odb

# Placement and scan stitch
$(BUILD)/place.key: $(BUILD)/floorplan.odb FORCE
	$(call stage_key,$(BUILD)/floorplan.def $(FLOW_COMMON) flow/btbp/place.tcl flow/btbp/scan_procs.tcl flow/btbp/scan_stitch.tcl)

$(BUILD)/place.odb: $(BUILD)/place.key
	$(call run_stage,place,$(PNR_RUN) flow/btbp/place.tcl)

place: $(BUILD)/place.odb

# Clock tree
$(BUILD)/cts.key: $(BUILD)/place.odb FORCE
	$(call stage_key,$(BUILD)/place.def $(FLOW_COMMON) flow/btbp/clock.tcl flow/btbp/scan_procs.tcl flow/btbp/scan_restitch.tcl $(CLOCK_SKEW_HOOK))

$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(call run_stage,cts,$(PNR_RUN) flow/btbp/clock.tcl)

cts: $(BUILD)/cts.odb

# Routing
$(BUILD)/route.key: $(BUILD)/cts.odb FORCE
	$(call stage_key,$(BUILD)/cts.def $(FLOW_COMMON) flow/btbp/route.tcl)

$(BUILD)/route.odb: $(BUILD)/route.key
	$(call run_stage,route,$(PNR_RUN) flow/btbp/route.tcl)

route: $(BUILD)/route.odb

# Hold repair on the extracted wires of the routed block
$(BUILD)/hold.key: $(BUILD)/route.odb FORCE
	$(call stage_key,$(BUILD)/route.def $(FLOW_COMMON) flow/btbp/hold.tcl)

$(BUILD)/hold.odb: $(BUILD)/hold.key
	$(call run_stage,hold,$(PNR_RUN) flow/btbp/hold.tcl)

hold: $(BUILD)/hold.odb

# Fill and final timing
$(BUILD)/final.key: $(BUILD)/hold.odb FORCE
	$(call stage_key,$(BUILD)/hold.def $(FLOW_COMMON) flow/btbp/eco.tcl)

$(BUILD)/final.odb: $(BUILD)/final.key
	$(call run_stage,finish,$(PNR_RUN) flow/btbp/eco.tcl)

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

finish: $(BUILD)/final.gds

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
early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

# Floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	$(call run_stage,check_floorplan,$(PNR_RUN) scripts/check_floorplan.tcl)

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

# Full build and sign-off
# Release 1.1 and its ECO are built first. Then, for each layout, the
# sign-off run and each own check run to their end, even after a failure,
# and the target fails if any of them failed. A check that fails while
# signoff/pending lists it under its own key (the check's name for the
# release, with -eco1 for the ECO), with its figure and cause, is reported as
# open, and the target then ends with OPEN.
SIGNOFF_RUN ?= signoff run -j $(THREADS)
SIGNOFF_CHECKS := check-floorplan scan-shift check-vt hold-buffers clock-report four-state bank-bypass lockup-report
ECO_CHECKS := $(SIGNOFF_CHECKS) locked-bench

signoff:
	$(MAKE) finish eco-finish
	@failed=""; open=""; \
	 for config in $(DESIGN) $(DESIGN)_eco1; do \
	   echo "signoff: running the sign-off of $$config, log in $(LOGS)/signoff_$$config.log"; \
	   $(SIGNOFF_RUN) signoff/$$config.toml > $(LOGS)/signoff_$$config.log 2>&1 || failed="$$failed sign-off:$$config"; \
	   tail -3 $(LOGS)/signoff_$$config.log; \
	 done; \
	 for check in $(SIGNOFF_CHECKS); do \
	   if ! $(MAKE) --no-print-directory $$check; then \
	     if grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	   fi; \
	 done; \
	 for check in $(ECO_CHECKS); do \
	   if ! $(MAKE) --no-print-directory -f eco/eco_checks.mk $$check; then \
	     if grep -q "^$$check-eco1[[:space:]]" signoff/pending 2>/dev/null; then open="$$open $$check-eco1"; else failed="$$failed $$check-eco1"; fi; \
	   fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	 if [ -n "$$open" ]; then echo "signoff: OPEN, both sign-off runs passed and these checks are listed in signoff/pending:$$open"; exit 0; fi; \
	 echo "signoff: PASS, sign-off of both layouts and $(ECO_CHECKS)"

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration, the command that .ci/run calls
# The bench, its coverage and mutants on the RTL, then the flow through
# placement with its checks, equivalence and the early sign-off.
SIGNOFF_CI_OUT := $(BUILD)/signoff_ci

.PHONY: ci ci-bench ci-eco
ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT)

# The ECO's configuration on its patched copy of the sources
ci-eco: eco-src
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench --out build/btbp_eco1/signoff_ci

ci: ci-bench ci-eco ci-flow equiv early check-floorplan
	@echo "ci: passed"

# Hand-off views
# Each part of the views has its own include. make views writes the views of
# release 1.2 from the ECO's layout, after the layout views of release 1.1,
# with which its abstract and pin order are compared. make views-1.1 writes
# every view of release 1.1.
VIEWS := $(BUILD)/views

include scripts/views_layout.mk scripts/views_timing.mk scripts/views_mbist.mk

.PHONY: views views-1.1
views: eco-finish
	$(MAKE) --no-print-directory views-layout
	$(MAKE) --no-print-directory -f eco/eco_views.mk views-layout views-timing views-mbist views-release
	@echo "views: release 1.2 written to build/btbp_eco1/views"

views-1.1: views-layout views-timing views-mbist
	@echo "views: release 1.1 written to $(VIEWS)"
include eco/eco.mk
