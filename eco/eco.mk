# ECO 1: L2 request spacing on the release 1.1 layout

ECO := build/btbp_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/l2_gap_rtl.patch eco/l2_gap_model.patch eco/l2_gap_tb.patch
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

.PHONY: eco-src eco-synth eco eco-finish

# Patched copy of the sources
# The RTL, testbench and model of release 1.1 are copied and patched, and the
# copy's design.json names the copied files.
$(ECO)/src.key: FORCE
	@mkdir -p $(ECO)
	$(call stage_key,$(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/*.f tb/macros/*.v) model/btbp_model.sv design.json)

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

# The patched RTL with the release's testbench and model, for the check that
# the release's bench still passes but where the change shows
$(ECO)/locked_src/design.json: $(ECO_SRC)/design.json
	rm -rf $(ECO)/locked_src
	mkdir -p $(ECO)/locked_src
	cp -r $(ECO_SRC)/rtl tb model design.json $(ECO)/locked_src/

# Synthesis of the patched RTL with the settings of release 1.1
$(ECO)/synth.key: $(ECO_SRC)/design.json FORCE
	$(call stage_key,$(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,slots=$(SLOTS))

$(ECO)/synth.v: $(ECO)/synth.key
	$(call run_eco_stage,eco_synth,$(SYNTH_RUN) top=$(DESIGN) out=$(ECO) sdc=$(SDC) slots=$(SLOTS) $(ECO_RTL))

eco-synth: $(ECO)/synth.v

# Cones of the changed registers, compared against the routed release
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF AO OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(ECO)/cones.key: $(ECO)/synth.v $(BUILD)/final.odb FORCE
	$(call stage_key,$(BUILD)/synth.v $(ECO)/synth.v $(BUILD)/final.v scripts/eco_cones.py,$(ECO_NEUTRAL))

# With L2_GAP at 0 the patched queue acts as the released one, which lets
# the comparison keep the routed load logic and change it at one net.
ECO_NEUTRAL := u_registers.u_registers.l2_gap=0

$(ECO)/eco_edits.tsv: $(ECO)/cones.key
	$(call run_eco_stage,eco_cones,python3 scripts/eco_cones.py --old $(BUILD)/synth.v --new $(ECO)/synth.v \
	  --layout $(BUILD)/final.v --liberty $(ECO_LIBS) --neutral $(ECO_NEUTRAL) --edits $@ --report $(ECO)/reports/eco_cones.rpt)

# The ECO on the routed database
$(ECO)/final.key: $(ECO)/eco_edits.tsv FORCE
	$(call stage_key,$(ECO)/eco_edits.tsv $(BUILD)/final.def $(FLOW_COMMON) flow/btbp/eco_l2_gap.tcl flow/btbp/scan_procs.tcl)

$(ECO)/final.odb: $(ECO)/final.key
	$(call run_eco_stage,eco,ECO_BASE_DIR=$(BUILD) ECO_EDITS=$(ECO)/eco_edits.tsv BUILD_DIR=$(ECO) $(PNR_RUN) flow/btbp/eco_l2_gap.tcl)

eco: $(ECO)/final.odb

# GDS of the changed block
$(ECO)/gds.key: $(ECO)/final.odb FORCE
	$(call stage_key,$(ECO)/final.def scripts/def2gds.py $(GDS_LEFS) $(GDS_CELLS))

$(ECO)/final.gds: $(ECO)/gds.key
	$(call run_eco_stage,eco_gds,klayout -zz -r scripts/def2gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd black_boxes='fakeram_.*' \
	  -rd def=$(ECO)/final.def -rd gds=$@ -rd top=$(DESIGN))

eco-finish: $(ECO)/final.gds $(ECO)/locked_src/design.json
