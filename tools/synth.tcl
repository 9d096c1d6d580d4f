# -----------------------------------------------------------------------------
# synth.tcl    Synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

set top       ""
set sdc       ""
set out       ""
set stages    ""
set blocks    {}
set blackbox  {}
set kept      {}
set sources   {}

while { [llength $argv] } {
    set argv [lassign $argv word]
    switch -- $word {
        -top      { set argv [lassign $argv top] }
        -sdc      { set argv [lassign $argv sdc] }
        -out      { set argv [lassign $argv out] }
        -stages   { set argv [lassign $argv stages] }
        -block    { set argv [lassign $argv value]; lappend blocks $value }
        -blackbox { set argv [lassign $argv value]; lappend blackbox $value }
        -keep     { set argv [lassign $argv value]; lappend kept $value }
        default   { lappend sources $word }
    }
}
foreach { name value } [list -top $top -sdc $sdc -out $out] {
    if { $value eq "" } { error "synth.tcl: $name is missing" }
}
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros      {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 4 }]

# Scan flops are placed by the scan swap after the floorplan, and delay cells
# only by hold repair.
set dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate*
}

# The standard cells come first because the first library sets the units.
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    lappend libraries $sram/lib/${macro}_slow_1p08V_125C.lib
}
lappend libraries {*}$blocks
read_liberty -dont_use $dont_use {*}$libraries

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Registers keep their names and polarity so that scan, equivalence and the
# sign-off register checks see the source's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# The floorplan step removes the synthesis buffers, and placement buffers the
# ports and rebuilds the trees.
set_layout_estimate -port_buffer sg13g2_buf_1

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Units that the floorplan places by name keep their hierarchy, so that every
# cell of the flat netlist carries its unit's instance name.
if { [llength $kept] } {
    set_keep_hierarchy {*}$kept
}

set options [list -top $top -ignore_assertions]
foreach module $blackbox {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Clock gates and clock muxes are instantiated through wrappers and stay as
# written, even where an enable is constant.
set clock_cells {}
foreach master {sg13g2_slgcp_1 sg13g2_mux2_2} {
    foreach cell [get_cells -hierarchical -quiet *] {
        if { [get_property $cell ref_name] eq $master } { lappend clock_cells $cell }
    }
}
if { [llength $clock_cells] } { set_dont_touch $clock_cells }

# Enables of register banks of four bits or more become clock gates. Their
# test enables are tied low here and joined to scan_en by the scan swap.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# -----------------------------------------------------------------------------
# Build and reports
# -----------------------------------------------------------------------------

# The stage files guide the equivalence check from the RTL to the netlist.
if { $stages ne "" } {
    file delete -force $stages
    synthesize -effort high -stages $stages
} else {
    synthesize -effort high
}

if { [llength $kept] } {
    write_netlist -flat -paths $out/$top.v
} else {
    write_netlist $out/$top.v
}
report_results                 > $out/results.txt
report_cell_usage -flat        > $out/cells.txt
report_design_area             > $out/area.txt
report_checks -path_count 10   > $out/paths.txt
report_estimate                > $out/estimate.txt
