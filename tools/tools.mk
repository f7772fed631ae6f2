# Tool commands of the flow

THREADS := 4
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CLOCK_GATING := 1
SYNTH_RUN = EDA_NO_STAMP=1 $(SYNTH) $(SYNTH_SCRIPT) threads=$(THREADS) clock_gating=$(SYNTH_CLOCK_GATING)

# Place and route
# The clock stage builds its requested skew through the hook.
PNR := laypnr
CLOCK_SKEW_HOOK := tools/clock_skew.tcl
PNR_RUN = EDA_NO_STAMP=1 CLOCK_SKEW_HOOK=$(CLOCK_SKEW_HOOK) $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence, through tools/equiv.sh
EQUIV := eqcheck
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) sh tools/equiv.sh

# Simulation
SIM := poppy
