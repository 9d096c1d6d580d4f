# -----------------------------------------------------------------------------
# abstract.tcl    Partition abstract and timing view, one corner
# -----------------------------------------------------------------------------

set corner   $::env(ABSTRACT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set out      $::env(ABSTRACT_DIR)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries of this corner only
# -----------------------------------------------------------------------------

# With both corners loaded, the fast view would take the slow clock-to-output.
set suffix [dict get {
    slow {stdcell slow_1p08V_125C  sram slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_[dict get $suffix sram].lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# -----------------------------------------------------------------------------
# Placed partition
# -----------------------------------------------------------------------------

read_db $::env(ABSTRACT_SOURCE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# The model carries the partition's own clock tree delay, not the source's.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name trx_$corner $out/trx_$corner.lib
if { $corner eq "slow" } {
    write_abstract_lef -bloat_occupied_layers $out/trx.lef
}
