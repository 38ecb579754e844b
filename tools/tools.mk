# ==============================================================================
# tools.mk  Tool commands and their own options
# ==============================================================================

# ------------------------------------------------------------------------------
# Threads
# ------------------------------------------------------------------------------

# Layouts repeat exactly only at one thread count, and the signed-off ones
# were made at 6.
THREADS       ?= 6
SYNTH_THREADS ?= $(THREADS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The router runs the flow's OpenROAD scripts. FLOW_HOOKS holds the commands
# that only this tool has, which the scripts source where present.
PNR        = laypnr
PNR_RUN    = $(PNR) -threads $(THREADS) -no_splash -exit
FLOW_HOOKS = $(CURDIR)/tools/hooks

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM       = poppy
EQUIV     = eqcheck
EQUIV_RUN = bash tools/equiv.sh

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version

.PHONY: tool-versions
