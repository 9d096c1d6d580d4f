# -----------------------------------------------------------------------------
# power.mk    Workload activity and power estimate recipes
# -----------------------------------------------------------------------------

POWER_KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CELL_LIB    := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                     $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_BENCH       := tb/itacare_tb_pkg.sv tb/itacare_tb_afe.sv tb/itacare_tb_receiver.sv \
                     tb/itacare_tb_transmit.sv tb/itacare_tb.sv tests/power/power_dump.sv

# -----------------------------------------------------------------------------
# Workload activity
# -----------------------------------------------------------------------------

# Toggle counts of every net of the netlists under the testbench, as SAIF.
# Tracing is turned off in the cell models, the SRAM models and the RTL
# leaves, which would otherwise make up most of the traced signals and slow
# the run many times over. It stays on in the bench and in every module
# above the netlists, because a scope whose file is not traced drops all
# below it from the SAIF. The cell models come from the typical Liberty
# file, which leaves out the integrated clock gate, so the scan check's gate
# model is added. The bench loads its vectors by paths from the checkout, so
# it runs there.
# $(call power_activity,FOLDER,DESIGN SOURCES,TRACED SOURCES)
define power_activity
	rm -rf $(1)/obj && mkdir -p $(1)
	yosys -q -p "read_liberty -ignore_miss_func $(POWER_CELL_LIB); write_verilog -noattr $(1)/cells.v" \
	    > $(1)/cells.log
	echo '`verilator_config' > $(1)/tracing.vlt
	for file in $(1)/cells.v tests/scan/sg13g2_slgcp_1.v $(POWER_SRAM_MODELS) $(filter-out $(3),$(2)) \
	    $(filter-out tb/itacare_tb.sv tests/power/power_dump.sv,$(POWER_BENCH)); do \
	    echo "tracing_off -file \"*/$$(basename $$file)\"" >> $(1)/tracing.vlt; \
	done
	$(SIMULATOR) verilate --binary --timing --trace-saif --trace-underscore --threads 1 -j $(THREADS) \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique +define+FUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	    --output-split 20000 -CFLAGS -O1 --top-module itacare_tb -Mdir $(1)/obj -o bench $(1)/tracing.vlt \
	    $(1)/cells.v tests/scan/sg13g2_slgcp_1.v $(POWER_SRAM_MODELS) $(2) $(POWER_BENCH) > $(1)/build.log 2>&1
	cd $(PROJECT_DIR) && $(1)/obj/bench +test=workload +period_ns=7.142 +saif=$(1)/workload.saif \
	    > $(1)/run.log 2>&1
endef
