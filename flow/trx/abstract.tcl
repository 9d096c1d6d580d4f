# -----------------------------------------------------------------------------
# abstract.tcl    Partition abstract or one corner's timing view
# -----------------------------------------------------------------------------

set view     $::env(ABSTRACT_VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set out      $::env(ABSTRACT_DIR)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries of this corner only
# -----------------------------------------------------------------------------

# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.
set corners {
    slow {stdcell slow_1p08V_125C  sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C    sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C}
}
if { $view ne "lef" } {
    set suffix [dict get $corners $view]
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
    foreach macro $macros {
        read_liberty $sram/lib/${macro}_[dict get $suffix sram].lib
    }
}

read_db $::env(ABSTRACT_SOURCE)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if { $view eq "lef" } {
    write_abstract_lef -bloat_occupied_layers $out/trx.lef
    exit
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

source $platform/setRC.tcl

# Behind a clock tree the port budgets count from the tree's mean arrival,
# as in the flow once the tree is built.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
read_sdc $::env(ABSTRACT_SDC)

if { $routed } {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# The model carries the partition's own clock tree delay, not the source's.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name trx_$view $out/trx_$view.lib
