# -----------------------------------------------------------------------------
# programs.mk    Programs that make setup looks for
# -----------------------------------------------------------------------------

# This list stays out of tools.mk, whose hash is an input of every stage, so
# that a change to it rebuilds nothing.

# Implementation tools and sign-off
PROGRAMS := $(SYNTHESIS) $(PLACE_ROUTE) $(SIMULATOR) $(EQUIVALENCE) signoff

# Open tools of the flow, pictures, scan flush and the model tests
PROGRAMS += openroad yosys klayout verilator perl g++ python3

# Make, shell and utilities of the recipes
PROGRAMS += make bash time patch timeout sha256sum realpath cmp awk sed grep tee tr cut
