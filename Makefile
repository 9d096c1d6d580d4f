# -----------------------------------------------------------------------------
# Makefile    Synthesis, layout, views and landing checks
# -----------------------------------------------------------------------------

PROJECT_DIR := $(CURDIR)
include tools/tools.mk
include tools/programs.mk
include tools/eco.mk
include tools/power.mk
include flow/common/grade.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD       := build/flow
STAMPS      := $(BUILD)/stamps
KIT_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

results      = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

COMMON_RTL  := $(sort $(wildcard rtl/common/*.sv))
TRX_RTL     := $(COMMON_RTL) $(sort $(wildcard rtl/trx/*.sv))
TOP_RTL     := $(TRX_RTL) $(sort $(wildcard rtl/top/*.sv))

COMMON_FLOW := $(sort $(wildcard flow/common/*.tcl flow/common/*.mk))
TRX_FLOW    := $(COMMON_FLOW) $(sort $(wildcard flow/trx/*.tcl flow/trx/*.mk flow/trx/*.json))
TOP_FLOW    := $(COMMON_FLOW) $(sort $(wildcard flow/itacare/*.tcl flow/itacare/*.mk flow/itacare/*.json))
TOP_SDC     := constraints/itacare.sdc constraints/itacare_flow_test.sdc

SLOW_LIBS   := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
BASE_LEFS   := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

TRX_NETLIST := $(BUILD)/trx/synth/trx.v
TRX_PLACED  := $(call results,trx)/3_place.def
TRX_VIEWS   := $(BUILD)/trx/abstract
TOP_NETLIST := $(BUILD)/itacare/synth/itacare.v
TOP_PLACED  := $(call results,itacare)/3_place.def

# The top is built on the views of the routed partition; TRX_VIEW_SOURCE=3_place
# gives views of the placed partition for an early look at the top.
TRX_VIEW_SOURCE ?= 6_final

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so a stage is redone for new content, never for a new
# date or another checkout's path. The stages it follows come first, so their
# outputs exist to be hashed.
# $(call stamp,NAME,INPUTS,EARLIER STAGES)
define stamp
$(STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

done = $(STAMPS)/$(1).done

# Synthesis, layout and the partition's views for the top are timed at the
# closing grade. A target-specific export reaches each stage's recipe and
# the stages it follows, never the sign-off and analysis targets, which
# set each mode's period themselves.
FLOW_STAGES := synth-trx place-trx global-route-trx final-trx views-trx \
               synth-itacare place-itacare global-route-itacare final-itacare
$(foreach stage,$(FLOW_STAGES),$(call done,$(stage))) synth-check eco-stage: export CORE_PERIOD := $(FLOW_CORE_PERIOD)

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# Every program that the targets, the flow and the sign-off faults run is
# looked up on PATH, and each missing one is named before the target fails.
# The Python packages that the project imports are then installed from
# requirements.txt.
.PHONY: setup
setup:
	@missing=0; for program in $(PROGRAMS); do \
	    type -P $$program > /dev/null || { echo "setup: $$program is not on PATH"; missing=1; }; \
	done; exit $$missing
	python3 -m pip install --quiet --no-cache-dir --disable-pip-version-check \
	    --root-user-action=ignore -r requirements.txt

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

.PHONY: synth-trx place-trx views-trx equiv-trx global-route-trx final-trx

$(eval $(call stamp,synth-trx,$(TRX_RTL) constraints/trx.sdc flow/common/grade.mk $(SYNTH_FILES)))
$(call done,synth-trx): $(STAMPS)/synth-trx.sha256
	$(call synthesize,trx,constraints/trx.sdc,$(BUILD)/trx/synth,,$(TRX_RTL)) > $(BUILD)/trx_synth.log
	@touch $@
synth-trx: $(call done,synth-trx)

$(eval $(call stamp,place-trx,$(TRX_NETLIST) $(TRX_FLOW) constraints/trx.sdc $(TOOL_SETTINGS),$(call done,synth-trx)))
$(call done,place-trx): $(STAMPS)/place-trx.sha256
	$(call layout,trx,$(LAYOUT_TO_PLACE)) > $(BUILD)/trx_place.log
	@touch $@
place-trx: $(call done,place-trx)

$(eval $(call stamp,global-route-trx,$(TRX_PLACED) $(TRX_FLOW) constraints/trx.sdc $(TOOL_SETTINGS),$(call done,place-trx)))
$(call done,global-route-trx): $(STAMPS)/global-route-trx.sha256
	$(call layout,trx,$(LAYOUT_TO_GRT)) > $(BUILD)/trx_global_route.log
	@touch $@
global-route-trx: $(call done,global-route-trx)

# Both SRAM layouts in one library, each shared leaf cell once
SRAM_LIBRARY := $(BUILD)/trx/srams.gds
SRAM_GDS     := $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
$(SRAM_LIBRARY): flow/common/gds_library.py $(SRAM_GDS)
	@mkdir -p $(@D)
	python3 flow/common/gds_library.py --out $@ $(SRAM_GDS)

$(eval $(call stamp,final-trx,$(call results,trx)/5_1_grt.def $(SRAM_LIBRARY) $(TRX_FLOW) $(TOOL_SETTINGS),$(call done,global-route-trx) $(SRAM_LIBRARY)))
$(call done,final-trx): $(STAMPS)/final-trx.sha256
	$(call layout,trx,$(LAYOUT_TO_FINAL)) > $(BUILD)/trx_final.log
	@touch $@
final-trx: $(call done,final-trx)

# Each view is written in a session of its own with one corner loaded, from
# constraints without the driving cells, which name the slow library and
# would enter every arc of the model.
TRX_VIEW_DB    := $(call results,trx)/$(TRX_VIEW_SOURCE).odb
TRX_VIEW_DEF   := $(call results,trx)/$(TRX_VIEW_SOURCE).def
TRX_VIEW_STAGE := $(if $(filter 6_final,$(TRX_VIEW_SOURCE)),final-trx,place-trx)

$(eval $(call stamp,views-trx,$(TRX_VIEW_DEF) flow/trx/abstract.tcl flow/common/top_metal2_lanes.tcl constraints/trx.sdc flow/common/grade.mk $(TOOL_SETTINGS),$(call done,$(TRX_VIEW_STAGE))))
$(call done,views-trx): $(STAMPS)/views-trx.sha256
	@mkdir -p $(TRX_VIEWS)
	grep -v '^\s*set_driving_cell' constraints/trx.sdc > $(TRX_VIEWS)/trx_views.sdc
	for view in lef slow typ fast; do \
	    FLOW_COMMON_DIR=$(PROJECT_DIR)/flow/common \
	    ABSTRACT_VIEW=$$view ABSTRACT_SOURCE=$(TRX_VIEW_DB) ABSTRACT_DIR=$(TRX_VIEWS) \
	    ABSTRACT_SDC=$(TRX_VIEWS)/trx_views.sdc \
	        $(call layout_script,flow/trx/abstract.tcl) > $(BUILD)/trx_views_$$view.log; \
	done
	@touch $@
views-trx: $(call done,views-trx)

$(eval $(call stamp,equiv-trx,$(call results,trx)/3_place.v $(TRX_RTL) $(EQUIV_FILES),$(call done,place-trx)))
$(call done,equiv-trx): $(STAMPS)/equiv-trx.sha256
	$(call equivalence,trx,$(BUILD)/trx/equiv,$(call results,trx)/3_place.odb,$(TRX_RTL),$(SLOW_LIBS),$(BUILD)/trx/synth/stages)
	@touch $@
equiv-trx: $(call done,equiv-trx)

# -----------------------------------------------------------------------------
# Physical checks of the partition
# -----------------------------------------------------------------------------

.PHONY: drc-trx lvs-trx

# The kit's decks run on the filled GDS, density rules included. The SRAM
# layouts do not match their own netlists in the kit's LVS deck (three of
# their leaf cells fail alone too), so LVS takes them as black boxes: a copy
# of the GDS keeps only their pins, and their netlists only their ports. The
# LVS netlist holds decap and fill cells, since decap cells carry devices.
KLAYOUT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
TRX_GDS       := $(call results,trx)/6_final.gds
TRX_CHECKS    := $(BUILD)/trx/checks
SRAM_CDLS     := $(foreach m,$(SRAMS),$(SRAM_DIR)/cdl/$(m).cdl)
CELL_CDL      := $(KIT_DIR)/cdl/sg13g2_stdcell.cdl

$(eval $(call stamp,drc-trx,$(TRX_GDS),$(call done,final-trx)))
$(call done,drc-trx): $(STAMPS)/drc-trx.sha256
	rm -rf $(TRX_CHECKS)/drc
	python3 $(KLAYOUT_DECKS)/drc/run_drc.py --path $(TRX_GDS) --topcell trx --mp=$(THREADS) \
	    --run_dir $(TRX_CHECKS)/drc > $(BUILD)/trx_drc.log
	@touch $@
drc-trx: $(call done,drc-trx)

$(eval $(call stamp,lvs-trx,$(TRX_GDS) $(call results,trx)/6_final.odb flow/common/netlist_cdl.tcl flow/common/lvs_black_boxes.py,$(call done,final-trx)))
$(call done,lvs-trx): $(STAMPS)/lvs-trx.sha256
	rm -rf $(TRX_CHECKS)/lvs && mkdir -p $(TRX_CHECKS)/lvs
	CDL_SOURCE=$(call results,trx)/6_final.odb CDL_MASTERS="$(CELL_CDL) $(SRAM_CDLS)" \
	CDL_FILE=$(TRX_CHECKS)/lvs/trx_cells.cdl \
	    $(call layout_script,flow/common/netlist_cdl.tcl) > $(BUILD)/trx_cdl.log
	python3 flow/common/lvs_black_boxes.py --gds $(TRX_GDS) --gds-out $(TRX_CHECKS)/lvs/trx.gds --top trx \
	    --cdl $(SRAM_CDLS) --cdl-out $(TRX_CHECKS)/lvs/macros.cdl --macros $(SRAMS)
	cat $(CELL_CDL) $(TRX_CHECKS)/lvs/macros.cdl $(TRX_CHECKS)/lvs/trx_cells.cdl > $(TRX_CHECKS)/lvs/trx.cdl
	python3 $(KLAYOUT_DECKS)/lvs/run_lvs.py --layout $(TRX_CHECKS)/lvs/trx.gds --netlist $(TRX_CHECKS)/lvs/trx.cdl \
	    --topcell trx --run_mode=deep --run_dir $(TRX_CHECKS)/lvs > $(BUILD)/trx_lvs.log
	@touch $@
lvs-trx: $(call done,lvs-trx)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

.PHONY: synth-itacare place-itacare global-route-itacare final-itacare

TOP_KEEP := frame_regen jitter_buffer timing_loop host_port reg_file reg_bus_stage mbist_ctrl test_ctrl \
            reset_sync bist_stage

$(eval $(call stamp,synth-itacare,$(TOP_RTL) constraints/itacare.sdc flow/common/grade.mk $(TRX_VIEWS)/trx_slow.lib $(SYNTH_FILES),$(call done,views-trx)))
$(call done,synth-itacare): $(STAMPS)/synth-itacare.sha256
	$(call synthesize,itacare,constraints/itacare.sdc,$(BUILD)/itacare/synth,\
	    -block $(TRX_VIEWS)/trx_slow.lib -blackbox trx $(foreach unit,$(TOP_KEEP),-keep $(unit)),$(TOP_RTL)) \
	    > $(BUILD)/itacare_synth.log
	@touch $@
synth-itacare: $(call done,synth-itacare)

# The top synthesized alone into SYNTH_CHECK_DIR, with no stamps and no
# later stage, for structural checks of a changed copy
SYNTH_CHECK_DIR ?= build/synth_check

.PHONY: synth-check
synth-check:
	$(call synthesize,itacare,constraints/itacare.sdc,$(SYNTH_CHECK_DIR),\
	    -block $(TRX_VIEWS)/trx_slow.lib -blackbox trx $(foreach unit,$(TOP_KEEP),-keep $(unit)),$(TOP_RTL)) \
	    > $(SYNTH_CHECK_DIR).log

# Review finding C3 on the top synthesized alone, for the sign-off fault
# that reverts its fix
.PHONY: no-reset-check
no-reset-check: synth-check
	python3 scripts/check_no_reset.py $(SYNTH_CHECK_DIR)/itacare.v $(HOST_UNRESET)

$(eval $(call stamp,place-itacare,$(TOP_NETLIST) $(TRX_VIEWS)/trx.lef $(TRX_VIEWS)/trx_fast.lib $(TOP_FLOW) $(TOP_SDC) $(TOOL_SETTINGS),$(call done,synth-itacare)))
$(call done,place-itacare): $(STAMPS)/place-itacare.sha256
	$(call layout,itacare,$(LAYOUT_TO_PLACE)) > $(BUILD)/itacare_place.log
	@touch $@
place-itacare: $(call done,place-itacare)

$(eval $(call stamp,global-route-itacare,$(TOP_PLACED) $(TOP_FLOW) $(TOP_SDC) $(TOOL_SETTINGS),$(call done,place-itacare)))
$(call done,global-route-itacare): $(STAMPS)/global-route-itacare.sha256
	$(call layout,itacare,$(LAYOUT_TO_GRT)) > $(BUILD)/itacare_global_route.log
	@touch $@
global-route-itacare: $(call done,global-route-itacare)

# One layout library for the top's GDS merge: the standard cells, the routed
# partition and the top's SRAM, each cell once.
TOP_LIBRARY := $(BUILD)/itacare/blocks.gds
TOP_GDS_SOURCES := $(KIT_DIR)/gds/sg13g2_stdcell.gds $(TRX_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds
$(TOP_LIBRARY): flow/common/gds_library.py $(TOP_GDS_SOURCES)
	@mkdir -p $(@D)
	python3 flow/common/gds_library.py --out $@ $(TOP_GDS_SOURCES)

$(eval $(call stamp,final-itacare,$(call results,itacare)/5_1_grt.def $(TOP_LIBRARY) $(TOP_FLOW) $(TOOL_SETTINGS),$(call done,global-route-itacare) $(TOP_LIBRARY)))
$(call done,final-itacare): $(STAMPS)/final-itacare.sha256
	$(call layout,itacare,$(LAYOUT_TO_FINAL)) > $(BUILD)/itacare_final.log
	@touch $@
final-itacare: $(call done,final-itacare)

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

.PHONY: pictures

# One picture for each stage that has been built
TRX_STAGE_DEFS = $(wildcard $(foreach stage,3_place 5_1_grt 6_final,$(call results,trx)/$(stage).def))
TOP_STAGE_DEFS = $(wildcard $(foreach stage,3_place 5_1_grt 6_final,$(call results,itacare)/$(stage).def))

pictures: place-trx
	$(foreach def,$(TRX_STAGE_DEFS),\
	    $(call picture,$(BASE_LEFS),$(def),$(BUILD)/trx_$(basename $(notdir $(def))).png) > /dev/null;)
	$(foreach def,$(TOP_STAGE_DEFS),\
	    $(call picture,$(BASE_LEFS) $(TRX_VIEWS)/trx.lef,$(def),$(BUILD)/itacare_$(basename $(notdir $(def))).png) > /dev/null;)

# The top's two edge rail pairs with their middle taps, the top metals
# shown: south around x = 1,708 um and north around x = 1,508 um, from the
# routed DEF (EDGE_DEF, the top's 6_final.def by default) into EDGE_PREFIX.
EDGE_DEF    ?= $(call results,itacare)/6_final.def
EDGE_PREFIX ?= $(BUILD)/itacare_edge
EDGE_AREAS  := south:1638,0,1778,45 north:1438,2232.24,1578,2277.24
comma       := ,

.PHONY: edge-pictures
edge-pictures:
	$(foreach entry,$(EDGE_AREAS),\
	    QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(BASE_LEFS) $(TRX_VIEWS)/trx.lef" PICTURE_DEF=$(EDGE_DEF) \
	    PICTURE_AREA="$(subst $(comma), ,$(lastword $(subst :, ,$(entry))))" PICTURE_WIDTH=1600 \
	    PICTURE_FILE=$(EDGE_PREFIX)_$(firstword $(subst :, ,$(entry))).png \
	    $(PICTURE_EXE) -exit -no_init $(PROJECT_DIR)/scripts/edge_picture.tcl > /dev/null;)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: bench early floorplan-check model-test ci clean

# The levels share one testbench; their mutants are drawn apart, so the
# levels run side by side. Coverage repeats every run of the testbench in
# a build of its own, beside the bench and the mutants of the same run.
.PHONY: bench-trx bench-itacare

BENCH_CHECKS := lock,design,bench,mutants,coverage

bench:
	$(MAKE) -j2 bench-trx bench-itacare

bench-trx:
	signoff run signoff/trx.toml --only $(BENCH_CHECKS) --out build/signoff/trx.bench

bench-itacare:
	signoff run signoff/itacare.toml --only $(BENCH_CHECKS) --out build/signoff/itacare.bench

# The top is not placed in these checks, so its early run reads its
# synthesized netlist and the views of the placed partition.
early: place-trx synth-itacare
	signoff run signoff/trx.toml --early $(TRX_PLACED)
	signoff run signoff/itacare.toml --early $(TOP_NETLIST)

floorplan-check: place-trx
	python3 scripts/check_floorplan.py --level trx --config flow/trx/config.mk --def $(TRX_PLACED)
	python3 scripts/check_floorplan.py --level itacare --config flow/itacare/config.mk \
	    $(if $(wildcard $(TOP_PLACED)),--def $(TOP_PLACED) --lef $(TRX_VIEWS)/trx.lef)

# The tests of the metal-only ECO scripts stay out of the landing checks,
# since no layout of this release comes from an ECO; make eco-tests runs
# them. Runs marked long take several minutes each; make long-tests runs them.
ECO_TESTS := tests/scripts/test_eco_plan.py tests/scripts/test_eco_layers.py

model-test:
	python3 -m pytest -q -m "not long" $(foreach test,$(ECO_TESTS),--ignore=$(test)) \
	    tests/model tests/scripts tests/rtl_model tests/mbist tests/eco_flag tests/echo_ports \
	    tests/loop_timing tests/clock160 tests/symbol_mode tests/frame_align

.PHONY: eco-tests long-tests
eco-tests:
	python3 -m pytest -q $(ECO_TESTS)

long-tests:
	python3 -m pytest -q -m long tests/frame_align

# Landing checks in their order
ci:
	$(MAKE) bench
	$(MAKE) synth-trx
	$(MAKE) place-trx
	$(MAKE) equiv-trx
	$(MAKE) synth-itacare
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) model-test

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------

.PHONY: signoff views

# make setup runs first. Then every level is built from the sources to GDS,
# and the sign-off command and the project's own checks run on the final
# layouts. The partition's views for the top come from its routed database.
TOP_RESULTS := $(call results,itacare)

# The host side's command, address and write data registers carry no reset,
# so that a host reset cannot change a command that the core is capturing
# (review finding C3). The patterns go unquoted, since each check's line is
# split into words without removing quotes; no file matches them.
HOST_UNRESET := u_host.cmd_* u_host.we_in* u_host.addr_in* u_host.wdata_in*

# Each step of the sign-off is a target of its own and writes its verdict,
# start and time to build/signoff/steps. Steps that do not depend on each
# other run side by side: the partition's sign-off while the top is laid out
# and checked, and the top's power and the flat drop beside the top's
# sign-off, whose DRC takes most of its hour. The thread count of each is
# pinned: SIGNOFF_CORES for the two sign-off runs, SIDE_THREADS for the top's
# layout, flat timing, the power run and the flat drop. A step that fails does
# not stop the others, and the target fails at the end if any did. A check
# that exits with 3 has found a shortfall that the pending list holds open.
# SIGNOFF_FLAGS passes --release or --record to the two sign-off runs.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
SIDE_THREADS  ?= 4
STEP_DIR      := build/signoff/steps

# The top's power for the flat drop comes from a run of the top's sign-off
# with its power check alone, in a folder of its own, so that the drop does
# not wait for the top's DRC. It is never recorded.
TOP_POWER_RUN := build/signoff/itacare_power

# The 160 MHz grade's power comes from power-only runs in func160 with the
# workload at 6.25 ns: the partition's first, then the top's, which counts
# each partition at the partition's 160 MHz figure. The sign-off takes a
# partition's power from its report only after a full run, so the top's run
# reads a configuration written here that gives the figure as macro_mw (a
# variable can't, since it holds text). The workload keeps its
# 140 MHz strobe spacing, so both are upper bounds. The flat drop at 160 MHz
# reads the instance power of both.
GRADE160_PERIOD  := 6.250
TRX_POWER160_RUN := build/signoff/trx_power160
TOP_POWER160_RUN := build/signoff/itacare_power160
TOP_POWER160_CONFIG := build/signoff/itacare_power160.toml
POWER160_VARS    := -D power_mode=func160 -D "power_run=+test=workload +period_ns=$(GRADE160_PERIOD)"

STEP_setup         = $(MAKE) -j1 setup
STEP_partition     = $(MAKE) -j1 views-trx TRX_VIEW_SOURCE=6_final
STEP_trx-signoff   = signoff run signoff/trx.toml -j $(SIGNOFF_CORES) --out build/signoff/trx $(SIGNOFF_FLAGS)
STEP_trx-spares    = python3 scripts/spare_distance.py $(call results,trx)/6_final.def
STEP_trx-scan      = python3 scripts/scan_flush.py $(call results,trx)/6_final.v --level trx
STEP_trx-reset     = python3 tools/reset_x_check.py --level trx --netlist $(call results,trx)/6_final.v
STEP_top-layout    = $(MAKE) -j1 final-itacare TRX_VIEW_SOURCE=6_final THREADS=$(SIDE_THREADS)
STEP_top-spares    = python3 scripts/spare_distance.py $(TOP_RESULTS)/6_final.def
STEP_top-scan      = python3 scripts/scan_flush.py $(TOP_RESULTS)/6_final.v --level itacare
STEP_top-reset     = python3 tools/reset_x_check.py --level itacare --netlist $(TOP_RESULTS)/6_final.v \
                         --netlist $(call results,trx)/6_final.v
STEP_top-floorplan = python3 scripts/check_floorplan.py --level itacare --config flow/itacare/config.mk \
                         --def $(TOP_RESULTS)/6_final.def --lef $(TRX_VIEWS)/trx.lef
STEP_top-taps      = python3 scripts/supply_sources.py $(TOP_RESULTS)/6_final.def --check signoff/itacare.toml
STEP_top-unreset   = python3 scripts/check_no_reset.py $(TOP_RESULTS)/6_final.v $(HOST_UNRESET)
STEP_flat-timing   = $(MAKE) -j1 flat-timing THREADS=$(SIDE_THREADS)
STEP_top-signoff   = signoff run signoff/itacare.toml -j $(SIGNOFF_CORES) --out build/signoff/itacare $(SIGNOFF_FLAGS)
STEP_top-power     = signoff run signoff/itacare.toml -j $(SIDE_THREADS) --only power --out $(TOP_POWER_RUN)
STEP_flat-drop     = $(MAKE) -j1 flat-drop THREADS=$(SIDE_THREADS) DROP_TOP_SIGNOFF=$(TOP_POWER_RUN)
STEP_trx-power160  = signoff run signoff/trx.toml -j $(SIDE_THREADS) --only power $(POWER160_VARS) --out $(TRX_POWER160_RUN)
STEP_top-power160  = trx_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
                         $(TRX_POWER160_RUN)/report.json) && \
                     printf 'include = "signoff/itacare.toml"\nname = "itacare"\n\n[power]\nmacro_mw.trx = %s\n' \
                         "$$trx_mw" > $(TOP_POWER160_CONFIG) && \
                     signoff run $(TOP_POWER160_CONFIG) -j $(SIDE_THREADS) --only power $(POWER160_VARS) \
                         -D trx_power=$(TRX_POWER160_RUN)/report.json --out $(TOP_POWER160_RUN)
STEP_flat-drop160  = $(MAKE) -j1 flat-drop THREADS=$(SIDE_THREADS) DROP_DIR=build/checks/flat_drop160 \
                         DROP_TOP_SIGNOFF=$(TOP_POWER160_RUN) DROP_PARTITION_SIGNOFF=$(TRX_POWER160_RUN)

SIGNOFF_STEPS := trx-signoff trx-spares trx-scan trx-reset top-layout top-spares top-scan top-reset \
                 top-floorplan top-taps top-unreset flat-timing top-signoff top-power flat-drop \
                 trx-power160 top-power160 flat-drop160

# Order between the steps
$(STEP_DIR)/top-spares.result $(STEP_DIR)/top-scan.result $(STEP_DIR)/top-reset.result \
$(STEP_DIR)/top-floorplan.result $(STEP_DIR)/top-taps.result $(STEP_DIR)/top-unreset.result \
$(STEP_DIR)/flat-timing.result: $(STEP_DIR)/top-layout.result
$(STEP_DIR)/top-signoff.result $(STEP_DIR)/top-power.result: $(STEP_DIR)/trx-signoff.result $(STEP_DIR)/top-layout.result
$(STEP_DIR)/flat-drop.result: $(STEP_DIR)/top-power.result
$(STEP_DIR)/top-power160.result: $(STEP_DIR)/trx-power160.result $(STEP_DIR)/top-layout.result
$(STEP_DIR)/flat-drop160.result: $(STEP_DIR)/top-power160.result

# One step: its log, and a line with verdict, name, start, seconds and exit
# status. Setup and the layouts must succeed for the steps after them to
# mean anything, so a failure there ends the steps.
HARD_STEPS := setup partition top-layout

$(STEP_DIR)/%.result:
	@mkdir -p $(@D)
	@echo "$$(date -u +%H:%M:%S) start $*"
	@start=$$(date +%s); status=0; \
	{ $(STEP_$*) ; } > $(STEP_DIR)/$*.log 2>&1 || status=$$?; \
	case $$status in 0) verdict=PASS ;; 3) verdict=OPEN ;; *) verdict=FAIL ;; esac; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%-5s %-14s %s %6d s  exit %d\n' $$verdict $* "$$(date -u -d @$$start +%H:%M:%S)" $$seconds $$status \
	    | tee $(STEP_DIR)/$*.line; \
	[ $$status -eq 0 ] || [ -z "$(filter $*,$(HARD_STEPS))" ]
	@cp $(STEP_DIR)/$*.line $@

.PHONY: signoff-steps
signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(STEP_DIR)/$(step).result)

# The summary lists the steps in order, with the verdict line of each
# sign-off run and each failing step's last lines.
signoff:
	rm -rf $(STEP_DIR) build/signoff/summary.txt && mkdir -p $(STEP_DIR)
	$(MAKE) $(STEP_DIR)/setup.result $(STEP_DIR)/partition.result && $(MAKE) -j8 signoff-steps || true
	@for step in setup partition $(SIGNOFF_STEPS); do \
	    cat $(STEP_DIR)/$$step.line 2>/dev/null || printf 'FAIL  %-14s did not run\n' $$step; \
	done > build/signoff/summary.txt
	@for step in trx-signoff top-signoff; do \
	    grep -h '^SIGNOFF ' $(STEP_DIR)/$$step.log 2>/dev/null || echo "NONE  no verdict from $$step"; \
	done >> build/signoff/summary.txt
	@grep -hs '^FLAT' $(STEP_DIR)/flat-timing.log $(STEP_DIR)/flat-drop.log >> build/signoff/summary.txt || true
	@sed 's/^FLATDROP/FLATDROP160/' $(STEP_DIR)/flat-drop160.log 2>/dev/null | grep -h '^FLATDROP160' >> build/signoff/summary.txt || true
	@python3 scripts/power_grades.py build/signoff/trx/report.json build/signoff/itacare/report.json \
	    $(TRX_POWER160_RUN)/report.json $(TOP_POWER160_RUN)/report.json >> build/signoff/summary.txt || true
	@echo "$$(date -u +%H:%M:%S) steps ended" >> build/signoff/summary.txt
	@for step in setup partition $(SIGNOFF_STEPS); do \
	    grep -q '^PASS' $(STEP_DIR)/$$step.line 2>/dev/null || { echo "--- $$step"; tail -5 $(STEP_DIR)/$$step.log 2>/dev/null || true; }; \
	done
	@cat build/signoff/summary.txt
	@! grep -q '^FAIL\|^NONE' build/signoff/summary.txt

# Timing across both levels: the routed netlists of the top and the
# partition with their extracted parasitics, one session for each mode and
# corner. The summary holds one line each; the worst paths lie beside it.
FLAT_DIR   ?= build/checks/flat
FLAT_TOP   ?= $(TOP_RESULTS)
# Each entry is mode:core period:constraints; the scan modes take no period.
FLAT_MODES := func:7.142:constraints/itacare_func.sdc,constraints/itacare.sdc \
              func160:6.250:constraints/itacare_func.sdc,constraints/itacare.sdc \
              shift::constraints/itacare_shift.sdc,constraints/itacare_scan.sdc \
              capture::constraints/itacare_capture.sdc,constraints/itacare_scan.sdc

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	for entry in $(FLAT_MODES); do \
	    mode=$${entry%%:*}; rest=$${entry#*:}; period=$${rest%%:*}; sdc=$$(echo $${rest#*:} | tr , ' '); \
	    for corner in slow fast; do \
	        env $${period:+CORE_PERIOD=$$period} FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR) FLAT_SDC="$$sdc" \
	        FLAT_PARTITION_NETLIST=$(call results,trx)/6_final.v FLAT_PARTITION_SPEF=$(call results,trx)/6_final.spef \
	        FLAT_TOP_NETLIST=$(FLAT_TOP)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP)/6_final.spef \
	            $(call layout_script,scripts/flat_timing.tcl) > $(FLAT_DIR)/$${mode}_$${corner}.log; \
	    done; \
	done
	cat $(FLAT_DIR)/*_*.txt | grep '^FLAT' | tee $(FLAT_DIR)/summary.txt
	@awk '$$5 < 0 || $$9 < 0 { print "FLAT FAIL negative slack: " $$0; bad = 1 } \
	    END { if (NR != 8) { print "FLAT FAIL " NR " of 8 modes and corners"; bad = 1 }; exit bad }' $(FLAT_DIR)/summary.txt

# Hold on the host inputs in shift mode at the fast corner, split into the
# reference's clock arrival, the data path and the host registers' clock
# arrival. Each stage of the top is timed three ways: with the constraints
# that the flow wrote and both corners, as the flow times it; the same with
# the fast corner alone; and with the shift mode's constraints and the fast
# corner alone, as sign-off times it. The last two cases read the
# sign-off check's own fast parasitics, so that check runs first, as
# signoff run signoff/itacare.toml --only timing --out build/signoff/itacare.hold.
HOLD_TRACE_DIR  ?= build/checks/host_hold
HOLD_TRACE_TOP  ?= $(TOP_RESULTS)
HOLD_TRACE_SPEF ?= build/signoff/itacare.hold/parasitics/fast_1p32V_m40C.spef
HOLD_TRACE_END  ?= u_host.addr_in[13]$$_DFF_P_
SHIFT_SDC       := constraints/itacare_shift.sdc constraints/itacare_scan.sdc

.PHONY: host-hold-trace
host-hold-trace:
	rm -rf $(HOLD_TRACE_DIR) && mkdir -p $(HOLD_TRACE_DIR)
	trace() { \
	    TRACE_DB=$(HOLD_TRACE_TOP)/$$2 TRACE_CORNERS="$$3" TRACE_SDC="$$4" TRACE_PARASITICS=$$5 \
	    TRACE_VIEWS=$(TRX_VIEWS) TRACE_OUT=$(HOLD_TRACE_DIR)/$$1.rpt \
	        $(call layout_script,scripts/host_hold_trace.tcl) > $(HOLD_TRACE_DIR)/$$1.log; \
	}; \
	trace flow_cts     4_cts.odb   "slow fast" $(HOLD_TRACE_TOP)/4_cts.sdc   placement; \
	trace fast_cts     4_cts.odb   fast        $(HOLD_TRACE_TOP)/4_cts.sdc   placement; \
	trace shift_cts    4_cts.odb   fast        "$(SHIFT_SDC)"                placement; \
	trace flow_grt     5_1_grt.odb "slow fast" $(HOLD_TRACE_TOP)/5_1_grt.sdc global_routing; \
	trace fast_grt     5_1_grt.odb fast        $(HOLD_TRACE_TOP)/5_1_grt.sdc global_routing; \
	trace shift_grt    5_1_grt.odb fast        "$(SHIFT_SDC)"                global_routing; \
	trace flow_final   6_final.odb "slow fast" $(HOLD_TRACE_TOP)/6_final.sdc $(HOLD_TRACE_TOP)/6_final.spef; \
	trace fast_final   6_final.odb fast        $(HOLD_TRACE_TOP)/6_final.sdc $(HOLD_TRACE_TOP)/6_final.spef; \
	trace shift_final  6_final.odb fast        "$(SHIFT_SDC)"                $(HOLD_TRACE_TOP)/6_final.spef; \
	trace fast_signoff 6_final.odb fast        $(HOLD_TRACE_TOP)/6_final.sdc $(HOLD_TRACE_SPEF); \
	trace shift_signoff 6_final.odb fast       "$(SHIFT_SDC)"                $(HOLD_TRACE_SPEF)
	python3 scripts/host_hold_split.py --endpoint '$(HOLD_TRACE_END)' \
	    $(foreach case,flow_cts fast_cts shift_cts flow_grt fast_grt shift_grt flow_final fast_final \
	        shift_final fast_signoff shift_signoff,$(case)=$(HOLD_TRACE_DIR)/$(case).rpt) \
	    | tee $(HOLD_TRACE_DIR)/split.txt; exit $${PIPESTATUS[0]}

# The GDS layers that a metal-only ECO changed, against the released top:
# only the routing layers up to Metal5, the vias between them and their fill
# may differ, and every cell must stand as released.
MASK_BEFORE ?= $(TOP_RESULTS)/6_final.gds
MASK_AFTER  ?= $(ECO_RESULTS)/6_final.gds
MASK_ALLOW  := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,Metal1 fill,Metal2 fill,Metal3 fill,Metal4 fill,Metal5 fill

.PHONY: mask-diff
mask-diff:
	mkdir -p build/checks
	python3 scripts/mask_diff.py $(MASK_BEFORE) $(MASK_AFTER) --top itacare \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --allow "$(MASK_ALLOW)" | tee build/checks/mask_diff.txt; \
	    exit $${PIPESTATUS[0]}

# Worst register-to-register paths inside the partition, and those from and
# to its SRAMs, at the slow corner in the functional mode, for the run records
DATAPATH_DIR := build/checks/datapath

.PHONY: datapath-timing
datapath-timing:
	rm -rf $(DATAPATH_DIR) && mkdir -p $(DATAPATH_DIR)
	DATAPATH_DIR=$(DATAPATH_DIR) DATAPATH_NETLIST=$(call results,trx)/6_final.v \
	DATAPATH_SPEF=$(call results,trx)/6_final.spef DATAPATH_SDC="constraints/trx_func.sdc constraints/trx.sdc" \
	    $(call layout_script,scripts/datapath_timing.tcl) > $(DATAPATH_DIR)/datapath.log
	cat $(DATAPATH_DIR)/summary.txt

# Failing setup endpoints of one level at the slow corner, on its placed
# layout by default, grouped by cause. ENDPOINT_PERIOD is the core period
# (the 160 MHz grade's by default), ENDPOINT_SDC other constraints, and
# ENDPOINT_SPEF times a routed layout with its extracted parasitics in place
# of the placement's estimate.
LEVEL                ?= trx
ENDPOINT_SDC.trx     := constraints/trx_func.sdc constraints/trx.sdc
ENDPOINT_SDC.itacare := constraints/itacare_func.sdc constraints/itacare.sdc
ENDPOINT_SDC         ?= $(ENDPOINT_SDC.$(LEVEL))
ENDPOINT_LAYOUT      ?= $(call results,$(LEVEL))/3_place.def
ENDPOINT_SPEF        ?=
ENDPOINT_PERIOD      ?= 6.250
ENDPOINT_LIMIT       ?= 5000
ENDPOINT_DIR         ?= build/endpoints/$(LEVEL)

.PHONY: endpoints
endpoints:
	rm -rf $(ENDPOINT_DIR) && mkdir -p $(ENDPOINT_DIR)
	CORE_PERIOD=$(ENDPOINT_PERIOD) ENDPOINT_LEVEL=$(LEVEL) ENDPOINT_LAYOUT=$(ENDPOINT_LAYOUT) ENDPOINT_SDC="$(ENDPOINT_SDC)" \
	ENDPOINT_SPEF=$(ENDPOINT_SPEF) ENDPOINT_LIMIT=$(ENDPOINT_LIMIT) ENDPOINT_VIEWS=$(TRX_VIEWS) \
	ENDPOINT_OUT=$(ENDPOINT_DIR)/endpoints.tsv \
	    $(call layout_script,scripts/endpoint_timing.tcl) > $(ENDPOINT_DIR)/endpoint_timing.log
	grep '^ENDPOINTS' $(ENDPOINT_DIR)/endpoint_timing.log
	python3 scripts/endpoint_groups.py $(ENDPOINT_DIR)/endpoints.tsv --strict --rst $(ENDPOINT_DIR)/groups.rst \
	    --assigned $(ENDPOINT_DIR)/assigned.tsv | tee $(ENDPOINT_DIR)/groups.txt; exit $${PIPESTATUS[0]}

# Three worst setup and hold paths of each mode and corner, read from the
# sign-off command's reports of both levels
.PHONY: worst-paths
worst-paths:
	mkdir -p build/checks
	python3 scripts/worst_paths.py build/signoff/trx build/signoff/itacare | tee build/checks/worst_paths.txt

# Resolution constant and window of the synchronizer flop, simulated on the
# kit's cell netlist and models at the slow and typical corners, and the MTBF
# of every synchronizer at both core clocks with the cells that the routed top
# has between its stages. It takes about four minutes of circuit simulation,
# so it stays out of the landing checks.
SYNC_NETLIST ?= $(call results,itacare)/6_final.v

.PHONY: sync-mtbf
sync-mtbf:
	mkdir -p build/checks
	python3 scripts/sync_mtbf.py --typical --build build/sync_mtbf --jobs $(THREADS) --netlist $(SYNC_NETLIST) \
	    | tee build/checks/sync_mtbf.txt; exit $${PIPESTATUS[0]}

# Static IR drop of the whole chip's merged grid: the top's routed cells and
# straps with the routed partition's in each of its four places, the workload's
# powers of both levels, fed from the top's taps only.
DROP_DIR           ?= build/checks/flat_drop
DROP_TOP_DEF       ?= $(TOP_RESULTS)/6_final.def
DROP_PARTITION_DEF ?= $(call results,trx)/6_final.def
DROP_SIGNOFF       ?= build/signoff
DROP_TOP_SIGNOFF   ?= $(DROP_SIGNOFF)/itacare
DROP_PARTITION_SIGNOFF ?= $(DROP_SIGNOFF)/trx
DROP_SCALE         ?= 1.25
DROP_TIMEOUT       ?= 3600

.PHONY: flat-drop
flat-drop:
	rm -rf $(DROP_DIR) && mkdir -p $(DROP_DIR)
	python3 scripts/flat_drop_grid.py --out $(DROP_DIR) --scale $(DROP_SCALE) \
	    --top-def $(DROP_TOP_DEF) --partition-def $(DROP_PARTITION_DEF) \
	    --top-power $(DROP_TOP_SIGNOFF)/power/instances.tsv \
	    --partition-power $(DROP_PARTITION_SIGNOFF)/power/instances.tsv \
	    --reference $(DROP_TOP_SIGNOFF)/report.json \
	    $(foreach lef,$(filter-out %_tech.lef,$(BASE_LEFS)),--lef $(lef)) | tee $(DROP_DIR)/grid.log
	status=0; FLAT_DROP_DIR=$(DROP_DIR) FLAT_DROP_SCALE=$(DROP_SCALE) \
	    timeout $(DROP_TIMEOUT) $(call layout_script,scripts/flat_drop.tcl) > $(DROP_DIR)/flat_drop.log || status=$$?; \
	if [ -s $(DROP_DIR)/summary.txt ]; then cat $(DROP_DIR)/summary.txt; \
	else grep '^FLATDROP' $(DROP_DIR)/flat_drop.log || echo "FLATDROP FAIL no result (exit $$status)"; fi; \
	[ $$status -eq 0 ] && grep -q '^FLATDROP PASS' $(DROP_DIR)/summary.txt

# Tables of the integration notes, from the layouts in INTEGRATION_BUILD and
# the sign-off runs of both levels. The clock arrivals at the partitions' pins
# are measured in one session for each mode and corner, on the routed top with
# the sign-off parasitics. Tap currents can come from an earlier complete run
# (INTEGRATION_POWER) while the latest one is still going.
INTEGRATION_DIR       ?= build/checks/integration
INTEGRATION_BUILD     ?= $(BUILD)
INTEGRATION_SIGNOFF   ?= build/signoff
INTEGRATION_TOP       ?= itacare
INTEGRATION_PARTITION ?= trx
INTEGRATION_POWER     ?= $(INTEGRATION_SIGNOFF)/$(INTEGRATION_TOP)
INTEGRATION_DROP      ?= $(DROP_DIR)
INTEGRATION_CORNERS   := slow:slow_1p08V_125C fast:fast_1p32V_m40C

.PHONY: integration-figures
integration-figures:
	rm -rf $(INTEGRATION_DIR)/clocks && mkdir -p $(INTEGRATION_DIR)/clocks
	for entry in $(FLAT_MODES); do \
	    mode=$${entry%%:*}; rest=$${entry#*:}; period=$${rest%%:*}; sdc=$$(echo $${rest#*:} | tr , ' '); \
	    for pair in $(INTEGRATION_CORNERS); do \
	        corner=$${pair%%:*}; env $${period:+CORE_PERIOD=$$period} CLOCKS_MODE=$$mode CLOCKS_CORNER=$$corner CLOCKS_SDC="$$sdc" \
	        CLOCKS_ODB=$(INTEGRATION_BUILD)/itacare/results/ihp-sg13g2/itacare/base/6_final.odb \
	        CLOCKS_SPEF=$(INTEGRATION_SIGNOFF)/$(INTEGRATION_TOP)/parasitics/$${pair#*:}.spef \
	        CLOCKS_PARTITION_VIEWS=$(INTEGRATION_BUILD)/trx/abstract \
	        CLOCKS_OUT=$(INTEGRATION_DIR)/clocks/$${mode}_$$corner.tsv \
	            $(call layout_script,scripts/integration_clocks.tcl) > $(INTEGRATION_DIR)/clocks/$${mode}_$$corner.log; \
	    done; \
	done
	python3 scripts/integration_figures.py $(INTEGRATION_BUILD) $(INTEGRATION_SIGNOFF) \
	    --top $(INTEGRATION_TOP) --partition $(INTEGRATION_PARTITION) --power $(INTEGRATION_POWER) \
	    --clocks $(INTEGRATION_DIR)/clocks --drop $(INTEGRATION_DROP) | tee $(INTEGRATION_DIR)/tables.rst

# Hand-off views of the top from its final stage: the filled GDS, the
# parasitics of each corner, then the netlist, the abstract, the pin list and
# one timing model a corner, each in a session of its own, the models from
# the functional constraints without the driving cells. The constraints are
# written out for each signed-off mode and corner, with the clock arrivals
# that the port budgets count from as numbers, so that they read without the
# sign-off command's helper.
VIEWS        := build/views
VIEW_RESULTS ?= $(TOP_RESULTS)
TOP_FINAL    = $(VIEW_RESULTS)/6_final.odb
VIEW_CORNERS := slow typ fast

# The parasitics of each corner are those that the top's sign-off run
# extracted (SIGNOFF_TOP), so the views need that run first. The flow's own
# extraction stays in the views as itacare.spef.
SIGNOFF_TOP     ?= build/signoff/itacare
VIEW_PARASITICS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

views: final-itacare
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/itacare.gds
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/itacare.spef
	for pair in $(VIEW_PARASITICS); do \
	    spef=$(SIGNOFF_TOP)/parasitics/$${pair#*:}.spef; \
	    if [ ! -s $$spef ]; then echo "views: no $$spef; run the top's sign-off first"; exit 1; fi; \
	    cp $$spef $(VIEWS)/itacare_$${pair%%:*}.spef; \
	done
	cat constraints/itacare_func.sdc constraints/itacare.sdc | grep -v '^\s*set_driving_cell' > $(VIEWS)/itacare_views.sdc
	for view in netlist lef pins $(VIEW_CORNERS); do \
	    spef=$(VIEWS)/itacare_$$view.spef; [ -f $$spef ] || spef=$(VIEWS)/itacare.spef; \
	    VIEW=$$view VIEW_SOURCE=$(TOP_FINAL) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/itacare_views.sdc \
	    VIEW_SPEF=$$spef PARTITION_VIEWS=$(TRX_VIEWS) \
	        $(call layout_script,flow/itacare/views.tcl) > $(BUILD)/itacare_views_$$view.log; \
	done
	rm $(VIEWS)/itacare_views.sdc
	for entry in $(FLAT_MODES); do \
	    mode=$${entry%%:*}; rest=$${entry#*:}; period=$${rest%%:*}; sdc=$$(echo $${rest#*:} | tr , ' '); \
	    for corner in $(VIEW_CORNERS); do \
	        env $${period:+CORE_PERIOD=$$period} VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_MODE_SDC="$$sdc" VIEW_SOURCE=$(TOP_FINAL) \
	        VIEW_SPEF=$(VIEWS)/itacare_$$corner.spef VIEW_DIR=$(VIEWS) PARTITION_VIEWS=$(TRX_VIEWS) \
	            $(call layout_script,flow/itacare/views_sdc.tcl) > $(BUILD)/itacare_views_$${mode}_$${corner}.log; \
	    done; \
	done
	@ls $(VIEWS)

# The views read back as an integrator would, in a fresh session for each
# view, mode and corner: the abstract against the pin list, the Liberty model
# in a wrapper and the routed netlist with its parasitics, each under the
# self-contained constraints. Their port slacks are then held to the figures
# of the top's sign-off run in SIGNOFF_TOP.
VIEWS_CHECK := build/checks/views

.PHONY: views-check
views-check:
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	for corner in $(VIEW_CORNERS); do \
	    for session in model:func model:func160 netlist:func netlist:func160 netlist:shift netlist:capture; do \
	        view=$${session%%:*}; mode=$${session#*:}; \
	        READBACK_VIEW=$$view READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_VIEWS=$(VIEWS) \
	        READBACK_PARTITION=$(TRX_VIEWS) READBACK_OUT=$(VIEWS_CHECK)/$${view}_$${mode}_$${corner}.tsv \
	            openroad -exit -no_init -threads $(THREADS) scripts/views_readback.tcl \
	            > $(VIEWS_CHECK)/$${view}_$${mode}_$${corner}.log 2>&1 || true; \
	    done; \
	done
	python3 scripts/views_compare.py --sessions $(VIEWS_CHECK) --signoff $(SIGNOFF_TOP) | tee $(VIEWS_CHECK)/summary.txt

# -----------------------------------------------------------------------------
# Metal-only ECO
# -----------------------------------------------------------------------------

# A metal-only change of the routed top. ECO_PATCH holds the new logic as one
# module for each region, named in ECO_REGIONS (region:module), and
# ECO_POINTS the nets, flags and scan links it joins. The patch logic is
# synthesized with the spare cells' kinds alone; scripts/eco_plan.py maps it
# onto unused spares of each region and writes the edits; the router takes
# the edited nets with every other wire held; the routing layers that changed
# are filled anew and the rest get their released fill back. The flow's own
# last steps then write the database, netlist, DEF, parasitics and merged GDS
# of its eco variant, and make mask-diff compares the two GDS files.
ECO_PATCH     ?=
ECO_POINTS    ?=
ECO_REGIONS   ?=
ECO_STAGE     := build/eco/stage
ECO_RESULTS   := $(BUILD)/itacare/results/ihp-sg13g2/itacare/eco
ECO_LEFS      := $(filter-out %_tech.lef,$(BASE_LEFS)) $(TRX_VIEWS)/trx.lef

.PHONY: eco-stage
eco-stage:
	@if [ -z "$(ECO_PATCH)" ] || [ -z "$(ECO_POINTS)" ] || [ -z "$(ECO_REGIONS)" ]; then \
	    echo "eco-stage: ECO_PATCH, ECO_POINTS and ECO_REGIONS must be given"; exit 1; fi
	rm -rf $(ECO_STAGE) $(ECO_RESULTS) && mkdir -p $(ECO_STAGE) $(ECO_RESULTS)
	for entry in $(ECO_REGIONS); do \
	    $(call synthesize_spares,$${entry#*:},$(ECO_PATCH),$(ECO_STAGE)/$${entry#*:}.v) > $(ECO_STAGE)/$${entry#*:}.log; \
	done
	python3 scripts/eco_plan.py --def $(TOP_RESULTS)/6_final.def $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	    --points $(ECO_POINTS) $(foreach entry,$(ECO_REGIONS),--patch $(firstword $(subst :, ,$(entry)))=$(ECO_STAGE)/$(lastword $(subst :, ,$(entry))).v) \
	    --tcl $(ECO_STAGE)/edits.tcl --report $(ECO_STAGE)/plan.txt > $(ECO_STAGE)/plan.log
	ECO_SOURCE=$(TOP_RESULTS)/6_final.odb ECO_EDITS=$(ECO_STAGE)/edits.tcl ECO_DIR=$(ECO_STAGE) \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(call layout_script,flow/eco/eco_route.tcl) > $(ECO_STAGE)/route.log
	python3 scripts/eco_layers.py $(TOP_RESULTS)/6_final.def $(ECO_STAGE)/eco_routed.def \
	    --lef $(KIT_DIR)/lef/sg13g2_tech.lef \
	    --fill flow/itacare/metal_fill.json --fill-out $(ECO_STAGE)/fill.json --layers $(ECO_STAGE)/layers.txt \
	    > $(ECO_STAGE)/layers.log
	ECO_DIR=$(ECO_STAGE) ECO_FILLED=$(ECO_RESULTS)/6_1_fill.odb \
	    $(call layout_script,flow/eco/eco_fill.tcl) > $(ECO_STAGE)/fill.log
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(call layout,itacare,do-6_final.sdc do-6_report do-gds) FLOW_VARIANT=eco > $(BUILD)/itacare_eco.log
	$(call picture,$(BASE_LEFS) $(TRX_VIEWS)/trx.lef,$(ECO_RESULTS)/6_final.def,$(ECO_STAGE)/itacare_eco.png) > /dev/null
	while read -r region area; do \
	    $(call eco_picture,$(BASE_LEFS) $(TRX_VIEWS)/trx.lef,$(ECO_RESULTS)/6_final.def,$(ECO_STAGE)/touched_nets.txt,$$area,$(ECO_STAGE)/itacare_eco_$$region.png) \
	        > /dev/null; \
	done < $(ECO_STAGE)/areas.txt

clean:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

.PHONY: power-activity power-estimate power-breakdown

# The workload's power of one level from its placed or clock-tree database,
# before sign-off. For the partition, the instances of POWER_GATE_PARTS run
# as netlists in the RTL top (u_trx_n0, the instance that sign-off observes,
# by default), each estimated with its own activity. The top runs as its
# netlist with the partitions in RTL, and counts the partition's estimate
# from POWER_TRX_ESTIMATE four times. The folders of another build are given
# as POWER_RESULTS, POWER_TRX_RESULTS and POWER_TRX_VIEWS.
POWER_LEVEL        ?= trx
POWER_STAGE        ?= 3_place
POWER_RESULTS      ?= $(call results,$(POWER_LEVEL))
POWER_TRX_RESULTS  ?= $(call results,trx)
POWER_TRX_STAGE    ?= $(POWER_STAGE)
POWER_TRX_VIEWS    ?= $(TRX_VIEWS)
POWER_OUT          ?= build/power/$(POWER_LEVEL)_$(POWER_STAGE)
POWER_TRX_ESTIMATE ?= build/power/trx_$(POWER_TRX_STAGE)
POWER_ACTIVITY     ?= $(POWER_OUT)/activity
POWER_SAIF         ?= $(POWER_ACTIVITY)/workload.saif
POWER_GATE_PARTS   ?= u_trx_n0

# A clock-tree database takes the activity of the placed netlist, and its
# tree buffers take the clock's own activity.
POWER_SIMULATED     = $(if $(filter 4_cts,$(POWER_STAGE)),3_place,$(POWER_STAGE))
POWER_TRX_SIMULATED = $(if $(filter 4_cts,$(POWER_TRX_STAGE)),3_place,$(POWER_TRX_STAGE))

# The partition's netlist takes another module name, so that the RTL
# partition can stand beside it in the top.
POWER_SOURCE_DIR := $(abspath $(POWER_ACTIVITY))/sources
power_open       := (
POWER_TOP_RTL    := $(filter-out rtl/top/itacare.sv,$(sort $(wildcard rtl/top/*.sv)))

POWER_TRACED.trx      := $(POWER_SOURCE_DIR)/itacare.sv $(POWER_SOURCE_DIR)/trx_gates.v
POWER_SOURCES.trx     := $(TRX_RTL) $(POWER_TOP_RTL) $(POWER_TRACED.trx)
POWER_TRACED.itacare  := $(abspath $(POWER_RESULTS)/$(POWER_SIMULATED).v)
POWER_SOURCES.itacare := $(TRX_RTL) $(POWER_TRACED.itacare)

power-activity:
	mkdir -p $(POWER_SOURCE_DIR)
	sed 's/^module trx (/module trx_gates (/' $(POWER_TRX_RESULTS)/$(POWER_TRX_SIMULATED).v > $(POWER_SOURCE_DIR)/trx_gates.v
	sed -E $(foreach part,$(POWER_GATE_PARTS),-e 's/^( *)trx $(part) [$(power_open)]/\1trx_gates $(part) $(power_open)/') \
	    rtl/top/itacare.sv > $(POWER_SOURCE_DIR)/itacare.sv
	$(call power_activity,$(abspath $(POWER_ACTIVITY)),$(POWER_SOURCES.$(POWER_LEVEL)),$(POWER_TRACED.$(POWER_LEVEL)))

$(POWER_ACTIVITY)/workload.saif:
	$(MAKE) power-activity

# One session for each partition instance, or one for the top's own logic.
# The timing engine takes SAIF counts by cell pin only, so each net's counts
# are first copied onto the pins it connects in the simulated netlist.
POWER_LIBS  := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# $(call power_session,LIBERTY,DATABASE,SDC,SCOPE,FOLDER,NETLIST,CLOCK TREE 0 OR 1)
power_session = python3 scripts/saif_pins.py $(abspath $(POWER_SAIF)) --netlist $(6) --scope $(4) \
        --out $(5).saif > $(5).log && \
    POWER_LIBS="$(1)" POWER_DB=$(2) POWER_SDC="$(3)" POWER_SCOPE=$(4) POWER_OUT=$(5) \
    POWER_SAIF=$(abspath $(5)).saif POWER_RC=$(KIT_DIR)/setRC.tcl POWER_CLOCK_TREE=$(7) \
    $(call layout_script,scripts/power_estimate.tcl) >> $(5).log

power-estimate: $(POWER_SAIF)
	@mkdir -p $(POWER_OUT)
ifeq ($(POWER_LEVEL),trx)
	for part in $(POWER_GATE_PARTS); do \
	    $(call power_session,$(POWER_LIBS),$(POWER_TRX_RESULTS)/$(POWER_TRX_STAGE).odb,\
	        constraints/trx_func.sdc constraints/trx.sdc,itacare_tb/dut/$$part,$(POWER_OUT)/$$part,\
	        $(POWER_TRX_RESULTS)/$(POWER_TRX_SIMULATED).v,$(if $(filter 4_cts,$(POWER_TRX_STAGE)),1,0)); \
	done
	python3 scripts/power_summary.py $(POWER_OUT) --stage $(POWER_STAGE) | tee $(POWER_OUT)/summary.rst
else
	$(call power_session,$(POWER_LIBS) $(POWER_TRX_VIEWS)/trx_typ.lib,$(POWER_RESULTS)/$(POWER_STAGE).odb,\
	    constraints/itacare_func.sdc constraints/itacare.sdc,itacare_tb/dut,$(POWER_OUT)/itacare,\
	    $(POWER_RESULTS)/$(POWER_SIMULATED).v,$(if $(filter 4_cts,$(POWER_STAGE)),1,0))
	python3 scripts/power_summary.py $(POWER_TRX_ESTIMATE) --top $(POWER_OUT)/itacare --stage $(POWER_STAGE) | tee $(POWER_OUT)/summary.rst
endif

# Tables by kind and by unit from a power folder of the sign-off command or
# of the estimate. A sign-off folder needs the netlist that it was run on.
POWER_DIR       ?= $(POWER_OUT)/u_trx_n0
POWER_NETLIST   ?= $(POWER_DIR)/netlist.v
POWER_BREAKDOWN ?= build/power/breakdown.rst

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_DIR) --netlist $(POWER_NETLIST) --out $(POWER_BREAKDOWN)
