# Timing views of the finished block

VIEWS ?= $(BUILD)/views
VIEWS_TIMING := $(VIEWS)/timing
VIEWS_MODES := func shift mbist
VIEWS_CORNERS := ss tt ff
VIEWS_TIMEOUT := 600
VIEWS_MODEL_CHECKS := ss_driven ff_driven ss_bare
VIEWS_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)

.PHONY: views-timing

# Split a model comparison such as ff_driven into its corner and constraints
model_check_settings = VIEWS_CORNER=$(word 1,$(subst _, ,$(1))) VIEWS_CONSTRAINTS=$(word 2,$(subst _, ,$(1)))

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

# Resolve the port budgets of each mode at each corner, then write the SDCs
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_timing_session,sdc_$(mode)_$(corner),VIEWS_STEP=resolve VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner),scripts/write_views_sdc.tcl)))
	$(call views_timing_session,sdc_compose,VIEWS_STEP=compose,scripts/write_views_sdc.tcl)

# Write the timing models, one corner a session
	$(foreach corner,$(VIEWS_CORNERS),$(call views_timing_session,model_$(corner),VIEWS_CORNER=$(corner),flow/btbp/views_timing.tcl))

# Time the ports with the flow's and the standalone constraints
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach side,flow views,$(call views_timing_session,check_sdc_$(side)_$(mode)_$(corner),VIEWS_STEP=$(side) VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner),scripts/check_views_sdc.tcl,views-sdc))))
	$(call views_timing_session,check_sdc,VIEWS_STEP=compare,scripts/check_views_sdc.tcl,views-sdc)

# Time the ports flat and through the models
# Each comparison is a corner and a set of constraints. The bare models of
# every corner are timed as well, for the order of their clock-to-output.
	$(foreach check,$(VIEWS_MODEL_CHECKS),$(call views_timing_session,check_model_flat_$(check),VIEWS_STEP=flat $(call model_check_settings,$(check)),scripts/check_model.tcl,model))
	$(foreach check,$(filter-out %_bare,$(VIEWS_MODEL_CHECKS)),$(call views_timing_session,check_model_wrapper_$(check),VIEWS_STEP=wrapper $(call model_check_settings,$(check)),scripts/check_model.tcl,model))
	$(foreach corner,$(VIEWS_CORNERS),$(call views_timing_session,check_model_wrapper_$(corner)_bare,VIEWS_STEP=wrapper VIEWS_CORNER=$(corner) VIEWS_CONSTRAINTS=bare,scripts/check_model.tcl,model))
	$(call views_timing_session,check_model,VIEWS_STEP=compare VIEWS_MODEL_CHECKS='$(VIEWS_MODEL_CHECKS)',scripts/check_model.tcl,model)

# Give the verdict
	@grep -h -E '^(PASS|FAIL): ' $(VIEWS_TIMING)/check_sdc.log $(VIEWS_TIMING)/check_model.log || true
	@if [ -s $(VIEWS_TIMING)/failed ]; then \
	   echo "views-timing: FAIL: $$(sort -u $(VIEWS_TIMING)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "views-timing: PASS, models and constraints in $(VIEWS), logs in $(VIEWS_TIMING)"
