# Hand-off views of release 1.2, from the ECO's layout
# The views are written and checked as for release 1.1, and the abstract and
# pin order are compared with those of release 1.1.

include tools/tools.mk

BUILD := build/btbp_eco1
LOGS := $(BUILD)/logs
VIEWS := $(BUILD)/views
RELEASE_VIEWS := build/btbp/views
export BUILD_DIR := $(BUILD)
export PLATFORM_DIR

include scripts/views_layout.mk scripts/views_timing.mk scripts/views_mbist.mk

.PHONY: views-release

# Abstract and pin order against release 1.1
# The abstract's obstructions are drawn from the wiring inside the core,
# which the ECO changes, so they are left out of the comparison. The size,
# the pins and their shapes must be the same.
views-release: $(VIEWS)/btbp.lef $(RELEASE_VIEWS)/btbp.lef
	@sed '/^  OBS$$/,/^  END$$/d' $(RELEASE_VIEWS)/btbp.lef > $(VIEWS)/release_abstract.lef
	@sed '/^  OBS$$/,/^  END$$/d' $(VIEWS)/btbp.lef > $(VIEWS)/eco_abstract.lef
	@failed=""; \
	 grep -q "^  PIN " $(VIEWS)/eco_abstract.lef || failed="$$failed abstract(no pins)"; \
	 cmp -s $(VIEWS)/release_abstract.lef $(VIEWS)/eco_abstract.lef || failed="$$failed abstract"; \
	 cmp -s $(RELEASE_VIEWS)/btbp_pins.txt $(VIEWS)/btbp_pins.txt || failed="$$failed pin-order"; \
	 if [ -n "$$failed" ]; then echo "views-release: FAIL:$$failed differ from release 1.1"; exit 1; fi; \
	 echo "views-release: PASS, size, pins and pin order equal release 1.1's ($$(grep -c '^  PIN ' $(VIEWS)/eco_abstract.lef) pins)"
