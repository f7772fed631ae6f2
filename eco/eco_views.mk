# Hand-off views of ECO 2

include tools/tools.mk

BUILD := build/btbp_eco2
LOGS := $(BUILD)/logs
VIEWS := $(BUILD)/views

# Read the base layout's grade from the Makefile
FLOW_GRADE := $(shell sed -n 's/^FLOW_GRADE := *//p' Makefile)
ifeq ($(FLOW_GRADE),)
$(error eco_views: no FLOW_GRADE line in the Makefile)
endif

export BUILD_DIR := $(BUILD)
export PLATFORM_DIR

# Write the views with the base's rules
# The MBIST pattern is recorded on rtl/, whose memory test the ECO leaves
# as it is, and replayed on the ECO's routed netlist.
include scripts/views_layout.mk scripts/views_timing.mk scripts/views_mbist.mk

.PHONY: views-release

# Copy the register libraries for run time
$(BUILD)/liberty/copied:
	@mkdir -p $(LOGS)
	python3 scripts/liberty_copies.py --kit $(PLATFORM_DIR)/lib/NLDM --out $(BUILD)/liberty > $(LOGS)/liberty.log 2>&1 \
	  || { tail -20 $(LOGS)/liberty.log; exit 1; }
	@touch $@

views-layout views-timing views-timing-check views-mbist: $(BUILD)/liberty/copied

# Send the timing views' own check to this file
# views-timing runs views-timing-check through a new make, which would
# otherwise read the Makefile and check the base's views.
views-timing: MAKE += -f eco/eco_views.mk

# Compare the abstract and the pin order with release 1.2's
views-release:
	$(MAKE) --no-print-directory -f Makefile views-release VIEWS=$(VIEWS)
