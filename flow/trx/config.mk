# -----------------------------------------------------------------------------
# config.mk    Transceiver partition flow settings
# -----------------------------------------------------------------------------

export PROJECT_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_LEVEL_DIR   := $(PROJECT_DIR)/flow/trx
export FLOW_COMMON_DIR  := $(PROJECT_DIR)/flow/common

include $(PROJECT_DIR)/tools/tools.mk

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME          = trx
export DESIGN_NICKNAME      = trx
export PLATFORM             = ihp-sg13g2
export WORK_HOME            = $(PROJECT_DIR)/build/flow/trx
export SYNTH_NETLIST_FILES  = $(WORK_HOME)/synth/trx.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/trx.sdc

# The flow drops SDC_FILE after synthesis; the clock-tree step sources the
# constraints again under this name.
export FLOW_SDC_FILE        = $(PROJECT_DIR)/constraints/trx.sdc

# -----------------------------------------------------------------------------
# Memories and corners
# -----------------------------------------------------------------------------

SRAM_DIR                    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS                       = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
# The two SRAM layouts share 88 leaf cells by name, so they are streamed in
# as one library with each cell once (made by the project's Makefile).
export ADDITIONAL_GDS       = $(WORK_HOME)/srams.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Utilization counts standard cells other than fill and decap, with the
# macros, over the core. The two growths are measured on the last run: from
# the scan-swapped netlist to the legal placement (placement buffers, setup
# repair, spare cells), and from there to routing (clock tree, hold and
# timing repair).
export TARGET_UTILIZATION   = 52
export NETLIST_AREA_GROWTH  = 1.078
export PLACED_AREA_GROWTH   = 1.031
export CORE_MARGIN          = 5
# The aspect sets the partition's width, and with it the top's 3:2 die:
# 1.893 gives a core of 231 rows and a die within both outline goals.
export OUTLINE_ASPECT       = 1.893
# Release 2.0.1's core, 231 rows of 3,433 sites, is held for both speed
# grades; the figures above then only plan the utilization.
export CORE_ROWS            = 231
export CORE_SITES           = 3433

export PRE_FLOORPLAN_TCL    = $(FLOW_LEVEL_DIR)/floorplan.tcl
export MAKE_TRACKS          = $(FLOW_COMMON_DIR)/tracks.tcl
export REMOVE_ABC_BUFFERS   = 1
export POST_FLOORPLAN_TCL   = $(FLOW_COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_LEVEL_DIR)/macros.tcl
export TAPCELL_TCL          = $(FLOW_LEVEL_DIR)/rows.tcl
export PDN_TCL              = $(FLOW_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_LEVEL_DIR)/supply_pins.tcl
export MACRO_PLACE_HALO     = 8 4

# TopMetal1 supply straps, one pair in each pitch; the macro placement keeps
# the SRAMs' edges clear of them.
export STRAP_WIDTH          = 11.00
export STRAP_PITCH          = 72.96
export STRAP_OFFSET         = 15.74

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2

# -----------------------------------------------------------------------------
# Placement, scan and spare cells
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains follow the scan_in ports of the RTL.
export SCAN_CHAIN_LIMIT       = 1000
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON_DIR)/scan_stitch.tcl

# Spare cells take 2.1% of the routed cell area as the floorplan foretells
# it, so that they stay above the 2% goal when routing grows a little more.
export SPARE_AREA_SHARE       = 0.021
export SPARE_GRID             = 200
export PRE_RESIZE_TCL         = $(FLOW_COMMON_DIR)/spare_cells.tcl
export POST_RESIZE_TCL        = $(FLOW_COMMON_DIR)/place_report.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_COMMON_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN     = 0.3

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too. The trunk gets its own
# rule after the tree is built, so the builder applies none. The skew limit
# of 0.25 ns is what hold allows: at 0.15 ns the tree took 0.16 mW more and
# sign-off hold was no better.
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.25 -apply_ndr none
export PRE_CTS_TCL            = $(FLOW_COMMON_DIR)/sram_clocks_off.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON_DIR)/clock_tree.tcl
export RECOVER_SETUP_MARGIN   = 0.55

# The repair after the tree keeps 0.25 ns in hand, since the multiplier
# and SRAM read paths lost up to 0.21 ns from its estimate to the routed
# layout at 6.25 ns (run 23). The buffer chains that the repair at placement
# strings on the error register's fanout are taken out and built again
# before it, and each SRAM takes its clock one buffer higher up the tree,
# ahead of its read data registers.
export SETUP_SLACK_MARGIN     = 0.25
export HOLD_SLACK_MARGIN      = 0.1
export REMOVE_REBUFFER_CHAINS = 1
export SRAM_CLOCK_LEVELS_UP   = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_LEVEL_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_COMMON_DIR)/route_report.tcl

# Decap takes every gap that fits sg13g2_decap_4 before detailed routing.
# Fill cells close the narrower gaps after it, and never include decap,
# which placed after routing breaks the Metal1 spacing rule.
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_COMMON_DIR)/decap.tcl
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# -----------------------------------------------------------------------------
# Metal fill and final report
# -----------------------------------------------------------------------------

# Metal fill keeps the rule deck's spacings (0.42 um to other metal, 0.6 um
# between fill shapes), so that Metal2 reaches the 35% global density between
# the routes. TopMetal1 takes no fill: its straps meet the density alone and
# the lanes between them carry the top's wires. TopMetal2 is filled in
# bands between the lanes where the top's supply straps cross the partition
# (top_metal2_fill.tcl).
export USE_FILL               = 1
override export FILL_CONFIG   = $(FLOW_LEVEL_DIR)/metal_fill.json
export PRE_DENSITY_FILL_TCL   = $(FLOW_LEVEL_DIR)/top_metal2_fill.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_COMMON_DIR)/final_report.tcl
