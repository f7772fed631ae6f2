# Timing views of the finished block

VIEWS ?= $(BUILD)/views
VIEWS_TIMING := $(VIEWS)/timing
VIEWS_MODES := func shift mbist
VIEWS_CORNERS := ss tt ff
VIEWS_GRADES := 1g125 1g25
VIEWS_TIMEOUT := 600

# Speed grades of the checks
# Every session that reads constraints is given its grade in BTBP_GRADE. The
# flow exports the layout's grade in the same variable, so the settings clear
# it first, and a session that names no grade stops with an error instead of
# reading the constraints at the layout's grade.
# The models are one set, written at the layout's grade (FLOW_GRADE), because
# no arc depends on the period. They are compared with flat timing under the
# func constraints of both grades at SS and FF, and bare at the layout's
# grade only.
VIEWS_MODEL_GRADE := $(FLOW_GRADE)
VIEWS_MODEL_CHECKS := $(foreach grade,$(VIEWS_GRADES),ss_driven_$(grade) ff_driven_$(grade)) ss_bare_$(VIEWS_MODEL_GRADE)
VIEWS_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) VIEWS_MODEL_GRADE=$(VIEWS_MODEL_GRADE) BTBP_GRADE=

.PHONY: views-timing views-timing-check

# Split a model comparison such as ff_driven_1g25 into its corner, constraints and grade
model_check_settings = VIEWS_CORNER=$(word 1,$(subst _, ,$(1))) VIEWS_CONSTRAINTS=$(word 2,$(subst _, ,$(1))) \
  BTBP_GRADE=$(word 3,$(subst _, ,$(1)))

# Run one router session with its log and time
# A session that fails stops the target, unless it belongs to a check, whose
# name is then noted so that the other checks still run.
define views_timing_session
	@echo "views-timing: $(1), log in $(VIEWS_TIMING)/$(1).log"
	@start=$$(date +%s); $(VIEWS_SETTINGS) $(2) timeout $(VIEWS_TIMEOUT) sh -c '$(PNR_RUN) $(3)' \
	   > $(VIEWS_TIMING)/$(1).log 2>&1; status=$$?; \
	 echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(VIEWS_TIMING)/times.txt; \
	 test $$status -eq 0 || { tail -20 $(VIEWS_TIMING)/$(1).log; \
	   if [ -n "$(4)" ]; then echo "$(4)" >> $(VIEWS_TIMING)/failed; else exit $$status; fi; }

endef

# Clear the earlier timing views
# The constraints folder holds only what this target writes, so a file left
# from an earlier run cannot travel with the views.
views-timing: $(BUILD)/final.odb
	@rm -rf $(VIEWS_TIMING) $(VIEWS)/constraints
	@rm -f $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/btbp_$(corner).lib)
	@mkdir -p $(VIEWS_TIMING) $(VIEWS)/constraints

# Resolve the port budgets of each grade and mode at each corner, then write the SDCs
	$(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_timing_session,sdc_$(grade)_$(mode)_$(corner),BTBP_GRADE=$(grade) VIEWS_STEP=resolve VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner),scripts/write_views_sdc.tcl))))
	$(foreach grade,$(VIEWS_GRADES),$(call views_timing_session,sdc_compose_$(grade),BTBP_GRADE=$(grade) VIEWS_STEP=compose,scripts/write_views_sdc.tcl))

# Write the timing models, one corner a session
	$(foreach corner,$(VIEWS_CORNERS),$(call views_timing_session,model_$(corner),VIEWS_CORNER=$(corner),flow/btbp/views_timing.tcl))

# Check what was written
	$(MAKE) --no-print-directory views-timing-check

# Check the timing views in place
# The checks write only their logs and tables in the timing folder and change
# no view, so they can be run again on their own once the views are written.
views-timing-check:
	@mkdir -p $(VIEWS_TIMING)
	@rm -f $(VIEWS_TIMING)/failed

# Time the ports with the flow's and the standalone constraints of each grade
	$(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach side,flow views,$(call views_timing_session,check_sdc_$(side)_$(grade)_$(mode)_$(corner),BTBP_GRADE=$(grade) VIEWS_STEP=$(side) VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner),scripts/check_views_sdc.tcl,views-sdc-$(grade))))))
	$(foreach grade,$(VIEWS_GRADES),$(call views_timing_session,check_sdc_$(grade),BTBP_GRADE=$(grade) VIEWS_STEP=compare,scripts/check_views_sdc.tcl,views-sdc-$(grade)))

# Time the ports flat and through the models
# Each comparison is a corner, a set of constraints and a grade. The bare
# models of every corner are timed as well, for the order of their
# clock-to-output.
	$(foreach check,$(VIEWS_MODEL_CHECKS),$(call views_timing_session,check_model_flat_$(check),VIEWS_STEP=flat $(call model_check_settings,$(check)),scripts/check_model.tcl,model))
	$(foreach check,$(filter-out %_bare_$(VIEWS_MODEL_GRADE),$(VIEWS_MODEL_CHECKS)),$(call views_timing_session,check_model_wrapper_$(check),VIEWS_STEP=wrapper $(call model_check_settings,$(check)),scripts/check_model.tcl,model))
	$(foreach corner,$(VIEWS_CORNERS),$(call views_timing_session,check_model_wrapper_$(corner)_bare_$(VIEWS_MODEL_GRADE),VIEWS_STEP=wrapper VIEWS_CORNER=$(corner) VIEWS_CONSTRAINTS=bare BTBP_GRADE=$(VIEWS_MODEL_GRADE),scripts/check_model.tcl,model))
	$(call views_timing_session,check_model,VIEWS_STEP=compare VIEWS_MODEL_CHECKS='$(VIEWS_MODEL_CHECKS)',scripts/check_model.tcl,model)

# Give the verdict
	@grep -h -E '^(PASS|FAIL): ' $(foreach grade,$(VIEWS_GRADES),$(VIEWS_TIMING)/check_sdc_$(grade).log) $(VIEWS_TIMING)/check_model.log || true
	@if [ -s $(VIEWS_TIMING)/failed ]; then \
	   echo "views-timing: FAIL: $$(sort -u $(VIEWS_TIMING)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "views-timing: PASS, models and constraints in $(VIEWS), logs in $(VIEWS_TIMING)"
