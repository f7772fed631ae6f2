# Tool commands of the flow

THREADS := 4
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CLOCK_GATING := 1
SYNTH_RUN = EDA_NO_STAMP=1 $(SYNTH) $(SYNTH_SCRIPT) threads=$(THREADS) clock_gating=$(SYNTH_CLOCK_GATING)

# Place and route
PNR := laypnr
PNR_RUN = EDA_NO_STAMP=1 $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence, through tools/equiv.sh
EQUIV := eqcheck
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) sh tools/equiv.sh

# Simulation
SIM := poppy
