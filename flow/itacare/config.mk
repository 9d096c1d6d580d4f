# -----------------------------------------------------------------------------
# config.mk    Top-level flow settings
# -----------------------------------------------------------------------------

export PROJECT_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_LEVEL_DIR   := $(PROJECT_DIR)/flow/itacare
export FLOW_COMMON_DIR  := $(PROJECT_DIR)/flow/common

include $(PROJECT_DIR)/tools/tools.mk

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME          = itacare
export DESIGN_NICKNAME      = itacare
export PLATFORM             = ihp-sg13g2
export WORK_HOME            = $(PROJECT_DIR)/build/flow/itacare
export SYNTH_NETLIST_FILES  = $(WORK_HOME)/synth/itacare.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/itacare.sdc
export FLOW_SDC_FILE        = $(PROJECT_DIR)/constraints/itacare.sdc
export FLOW_TEST_SDC_FILE   = $(PROJECT_DIR)/constraints/itacare_flow_test.sdc

# -----------------------------------------------------------------------------
# Partition, memories and corners
# -----------------------------------------------------------------------------

PARTITION_DIR               = $(PROJECT_DIR)/build/flow/trx/abstract
SRAM_DIR                    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM                        = RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_DIR)/trx.lef
# The GDS merge reads one library that holds the standard cells, the routed
# partition and the SRAM, each cell once: the partition's layout carries
# copies of the cells and of its SRAMs, which would otherwise be drawn twice.
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export GDS_FILES            = $(WORK_HOME)/blocks.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_DIR)/trx_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_DIR)/trx_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_DIR)/trx_typ.lib
export CORNERS              = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export DIE_ASPECT           = 1.5
export EDGE_MARGIN          = 30
export REGION_MARGIN        = 10
export CHANNEL_WIDTH        = 40
export KEEP_OUT_SIZE        = 400

export PRE_FLOORPLAN_TCL    = $(FLOW_LEVEL_DIR)/floorplan.tcl
export MAKE_TRACKS          = $(FLOW_COMMON_DIR)/tracks.tcl
export REMOVE_ABC_BUFFERS   = 1
export POST_FLOORPLAN_TCL   = $(FLOW_LEVEL_DIR)/partitions.tcl
export IO_CONSTRAINTS       = $(FLOW_LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 8 4
export TAPCELL_TCL          = $(FLOW_LEVEL_DIR)/regions.tcl
export PDN_TCL              = $(FLOW_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_LEVEL_DIR)/supply_pins.tcl

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2

# -----------------------------------------------------------------------------
# Placement and scan
# -----------------------------------------------------------------------------

# Placement by timing rebuffered the reset and BIST nets through both regions
# (setup -15.9 ns at global placement, against -1.5 ns without it), because
# the top's buffers can stand only in the regions.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL   = $(FLOW_LEVEL_DIR)/port_cells.tcl

# The top's own chains are the scan_in bits that reach no partition.
export SCAN_CHAIN_LIMIT       = 1000
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON_DIR)/scan_stitch.tcl

# The unit fences are released once global placement has filled the
# regions, and spare groups are then added in the two regions and in the
# four AFE strips, the only rows of top cells. Their share is of the routed
# cell area, foretold by the growth from placement (1.10 in run 06), with
# a tenth of a point in hand, since 2.0% came out at 1.999% (run 08).
export SPARE_AREA_SHARE       = 0.021
export PLACED_AREA_GROWTH     = 1.30
export SPARE_GRID             = 200
export SPARE_REGIONS          = northeast southwest u_trx_n0 u_trx_n1 u_trx_c0 u_trx_c1
export PRE_RESIZE_TCL         = $(FLOW_LEVEL_DIR)/release_fences.tcl
export POST_RESIZE_TCL        = $(FLOW_COMMON_DIR)/place_report.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_COMMON_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN     = 0.3

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# As in the partition: leaves of eight at most, the trunk rule applied after
# the tree, and the SRAM clocks hung on the register tree. The partitions'
# clock pins stay on the tree as sinks with their own insertion delay.
export CTS_ARGS               = -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
export PRE_CTS_TCL            = $(FLOW_COMMON_DIR)/sram_clocks_off.tcl
export TREE_BLOCKS            = trx
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON_DIR)/clock_tree.tcl
export RECOVER_SETUP_MARGIN   = 0.55
export CLOCK_BALANCE_TCL      = $(FLOW_LEVEL_DIR)/test_clock_balance.tcl

# Hold repair runs on estimated wires, and the routed top came out up to
# 0.16 ns worse on the host inputs in test mode (run 06).
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.25
# The jitter buffers' SRAM reads bind the 6.25 ns period (+0.021 ns in run
# 23, trial g), so each SRAM takes its clock one buffer higher up the tree,
# as in the partition.
export SRAM_CLOCK_LEVELS_UP   = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The top's wires cross the partitions on TopMetal1, between their supply
# straps, and the route leaves about one track of overflow in the centre
# channel (run 06), which detailed routing absorbs. The route is kept with
# any overflow so that it can be read.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_LEVEL_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_LEVEL_DIR)/route_antennas.tcl

# Decap takes every gap that fits sg13g2_decap_4 before detailed routing.
# Fill cells close the narrower gaps after it, and never include decap,
# which placed after routing breaks the Metal1 spacing rule.
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_COMMON_DIR)/decap.tcl
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# -----------------------------------------------------------------------------
# Metal fill and final report
# -----------------------------------------------------------------------------

# Metal fill keeps the rule deck's spacings. Metal1 to Metal5 are filled in
# the regions, channels and margins, the partitions bringing their own;
# TopMetal1 and TopMetal2 are filled over the whole die, the keep-out
# included, around the straps and the top's wires.
export USE_FILL               = 1
override export FILL_CONFIG   = $(FLOW_LEVEL_DIR)/metal_fill.json

# Before the fill, the edge rail pairs move to 5 um apart on the routed
# database (rule TM2.bR; the reason is given in pdn.tcl).
export PRE_DENSITY_FILL_TCL   = $(FLOW_LEVEL_DIR)/rail_gap.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_COMMON_DIR)/final_report.tcl
