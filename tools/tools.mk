# ----------------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis, layout, simulation and proof tools
# ----------------------------------------------------------------------------

THREADS ?= 4

# ============================================================================
# Synthesis
# ============================================================================

# A script runs as 'gatesyn SCRIPT'; its settings come from the environment.
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# synthesis_log_check LOG: a constraint that names nothing is only a warning
# (SDC-002) to synthesis, which then drops the constraint, so it fails the
# run here. The run's summary line follows.
synthesis_log_check = if grep -E '\[SDC-' $(1); then echo "$(1): the constraints name what the design lacks"; exit 1; fi; \
                      grep -E 'FLOW-040' $(1)

# ============================================================================
# Place and route
# ============================================================================

# '$(PNR) script.tcl' runs an OpenROAD Tcl script and exits, non-zero on a
# Tcl error or on the script's own 'exit 1'.
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)

# ============================================================================
# Simulation
# ============================================================================

# Verilator's options, as the sign-off bench build uses them, with the kit
# cells' functional models
SIM         = poppy verilate
SIM_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
              -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS)

# simulation_build TOP FOLDER: the command that builds a bench program
simulation_build = $(SIM) $(SIM_OPTIONS) --top-module $(1) --Mdir $(2)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV        = eqcheck
EQUIV_SCRIPT = tools/eqcheck.sh
EQUIV_BUDGET = 900

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF = signoff

# ============================================================================
# Versions
# ============================================================================

# Each tool's version enters the stamps of the stages that run it.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell laypnr --version 2>/dev/null | tail -1)
SIM_VERSION   := $(shell $(SIM) --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)
TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)

# ============================================================================
# Presence
# ============================================================================

# The machine brings the tools; nothing installs them.
tools-present:
	@for command in gatesyn laypnr poppy eqcheck; do \
	    command -v $$command > /dev/null || { echo "$$command is not on PATH"; exit 1; }; \
	done
	@echo "$(SYNTH_VERSION), $(PNR_VERSION), $(SIM_VERSION), $(EQUIV_VERSION)"

.PHONY: tools-present