# ==============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ==============================================================================

THREADS ?= 4

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# ------------------------------------------------------------------------------
# Command lines
# ------------------------------------------------------------------------------
# synthesis: output folder, SDC, RTL files
SYNTHESIS_RUN   = THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl
# synthesis with the units kept, for their cell counts: output folder, SDC, RTL files
UNIT_SYNTHESIS_RUN = $(SYNTHESIS) tools/synth_units.tcl
# layout: one stage script
LAYOUT_RUN      = $(LAYOUT) -threads $(THREADS) -exit
# reference for equivalence: output file, RTL files
REFERENCE_RUN   = $(SYNTHESIS) ref --top gtt --threads $(THREADS) $(addprefix --lib ,$(REFERENCE_LIBS)) -o
# equivalence: job file
EQUIVALENCE_RUN = $(EQUIVALENCE) --config
# netlist simulation in four states, cells untimed: top, files
SIM_RUN         = $(SIMULATOR) sim -nospecify --threads $(THREADS) --top
# netlist simulation in two states from a random start, cells untimed: top, files
RANDOM_START   ?= 1
SIM_RANDOM_RUN  = $(SIMULATOR) sim -nospecify --two-state=random:$(RANDOM_START) --two-state-module gtt --threads $(THREADS) --top
