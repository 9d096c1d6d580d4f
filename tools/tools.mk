# -----------------------------------------------------------------------------
# tools.mk    Tool names and options for the flow
# -----------------------------------------------------------------------------

SYNTHESIS         := gatesyn
PLACE_ROUTE       := laypnr
SIMULATOR         := poppy
EQUIVALENCE       := eqcheck

# -----------------------------------------------------------------------------
# Threads
# -----------------------------------------------------------------------------

THREADS           ?= 4
export THREADS
export NUM_CORES  := $(THREADS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_COMMAND     := $(SYNTHESIS) $(PROJECT_DIR)/tools/synth.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The flow's scripts run on the place-and-route tool, which takes OpenROAD's
# commands. Pictures and abstracts for other tools go through OpenROAD itself.
export OPENROAD_EXE := $(shell command -v $(PLACE_ROUTE))
export PICTURE_EXE  := $(shell command -v openroad)
