# -----------------------------------------------------------------------------
# tools.mk    Tool names, options and recipes for the flow
# -----------------------------------------------------------------------------

SYNTHESIS         := gatesyn
PLACE_ROUTE       := laypnr
SIMULATOR         := poppy
EQUIVALENCE       := eqcheck

TOOLS_DIR         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOL_SETTINGS     := $(TOOLS_DIR)/tools.mk
SYNTH_FILES       := $(TOOL_SETTINGS) $(TOOLS_DIR)/synth.tcl
EQUIV_FILES       := $(TOOL_SETTINGS) $(TOOLS_DIR)/equiv_netlist.tcl $(TOOLS_DIR)/equiv_job.yaml

# -----------------------------------------------------------------------------
# Threads
# -----------------------------------------------------------------------------

THREADS           ?= 4
export THREADS
export NUM_CORES  := $(THREADS)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The flow's scripts run on the place-and-route tool, which takes OpenROAD's
# commands. Pictures go through OpenROAD itself, which cannot read the
# place-and-route tool's database, so layouts pass between them as DEF.
export OPENROAD_EXE := $(shell command -v $(PLACE_ROUTE))
export PICTURE_EXE  := $(shell command -v openroad)

# The flow's own make runs each named stage unconditionally; the caller
# decides, by content, which stages are due.
# $(call layout,LEVEL,STAGES)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk $(2)

LAYOUT_TO_PLACE   := do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place
LAYOUT_TO_GRT     := do-cts do-5_1_grt
LAYOUT_TO_FINAL   := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# A script in one session of the place-and-route tool.
# $(call layout_script,SCRIPT)
layout_script = $(PLACE_ROUTE) -exit -threads $(THREADS) $(1)

# A layout picture from a DEF.
# $(call picture,LEFS,DEF,PNG)
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) \
    PICTURE_FILE=$(3) PICTURE_WIDTH=1600 \
    $(PICTURE_EXE) -exit -no_init $(PROJECT_DIR)/flow/common/picture.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,TOP,SDC,OUT,OPTIONS,SOURCES)
synthesize = $(SYNTHESIS) $(TOOLS_DIR)/synth.tcl -top $(1) -sdc $(2) -out $(3) \
    -stages $(3)/stages $(4) $(5)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
# The scan outputs leave the reference and a copy of the netlist, and
# scan_en is held low, so the functional logic alone is compared.
# $(call equivalence,TOP,FOLDER,DATABASE,SOURCES,LIBERTY,STAGES)
tools_comma := ,
tools_space := $(subst ,, )
tools_quoted = $(subst $(tools_space),$(tools_comma) ,$(strip $(foreach word,$(1),'$(word)')))

define equivalence
	rm -rf $(2) && mkdir -p $(2)/inputs
	$(SYNTHESIS) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	    --findings $(2)/inputs/findings.txt -o $(2)/inputs/reference.v $(4)
	EQUIV_DB=$(3) EQUIV_NETLIST=$(2)/inputs/netlist.v \
	    $(call layout_script,$(TOOLS_DIR)/equiv_netlist.tcl)
	cp -r $(6) $(2)/inputs/stages
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(call tools_quoted,$(5))|" -e "s|@THREADS@|$(THREADS)|" \
	    $(TOOLS_DIR)/equiv_job.yaml > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml
endef
