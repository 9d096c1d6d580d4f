# -----------------------------------------------------------------------------
# eco.mk    Synthesis of the spare-cell patch of a metal-only ECO
# -----------------------------------------------------------------------------

# The logic of a metal-only ECO, synthesized with nothing but the kinds of
# the spare cells, so that each gate can take a spare.
SPARE_KINDS := sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2
SPARE_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
spare_paren := (
SPARE_BARRED = $(filter-out $(SPARE_KINDS),$(shell grep -o 'cell *[$(spare_paren)] *"*sg13g2_[a-z0-9_]*' $(SPARE_LIB) | grep -o 'sg13g2_[a-z0-9_]*' | sort -u))

# $(call synthesize_spares,TOP,SOURCES,NETLIST)
synthesize_spares = $(SYNTHESIS) --top $(1) --lib $(SPARE_LIB) \
    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --same-polarity \
    $(foreach cell,$(SPARE_BARRED),--dont-use $(cell)) -o $(3) $(2)

# A picture of what an ECO changed, in a box of um.
# $(call eco_picture,LEFS,DEF,NETS,AREA,PNG)
eco_picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_NETS=$(3) \
    PICTURE_AREA="$(4)" PICTURE_FILE=$(5) PICTURE_WIDTH=1600 \
    $(PICTURE_EXE) -exit -no_init $(PROJECT_DIR)/flow/eco/eco_picture.tcl
