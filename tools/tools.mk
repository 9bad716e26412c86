# ----------------------------------------------------------------------------
# tools.mk    Tool names and options for the flow
# ----------------------------------------------------------------------------

THREADS ?= 4

# ============================================================================
# Tools
# ============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# Flops come out as DFFHQNx* for the scan swap; the x1p and xp cells stay out as in the kit's own flow.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ============================================================================
# Place and route
# ============================================================================

PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
