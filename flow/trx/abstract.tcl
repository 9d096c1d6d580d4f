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

# Metal1 to Metal5 are closed over the whole partition. TopMetal1 holds
# only the supply straps, which are pins, so the abstract leaves the lanes
# between them open for the top's wires. Any other supply or fill shape on
# TopMetal1 stops the view, since the top would not see it; signal routes
# end on Metal5, which sign-off's routing check holds.
proc check_top_metal { } {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set pins {}
    foreach name {VDD VSS} {
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                if { [$box getTechLayer] eq $layer } {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set outside 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if { [$box isVia] } {
                    set shapes {}
                    foreach shape [$box getViaBoxes] {
                        if { [$shape getTechLayer] eq $layer } { lappend shapes $shape }
                    }
                } elseif { [$box getTechLayer] eq $layer } {
                    set shapes [list $box]
                } else {
                    continue
                }
                foreach shape $shapes {
                    set inside 0
                    foreach pin $pins {
                        lassign $pin x0 y0 x1 y1
                        if { [$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1 } {
                            set inside 1
                            break
                        }
                    }
                    if { !$inside } { incr outside }
                }
            }
        }
    }
    foreach fill [$block getFills] {
        if { [$fill getTechLayer] eq $layer } { incr outside }
    }
    if { $outside } {
        utl::error FLW 931 "$outside TopMetal1 shapes lie outside the supply pins; the abstract would hide them."
    }
    puts "TopMetal1: [llength $pins] supply straps and no other shape"
}

if { $view eq "lef" } {
    check_top_metal
    set closed $out/trx_closed.lef
    write_abstract_lef -bloat_occupied_layers $closed
    set in  [open $closed r]
    set lef [open $out/trx.lef w]
    set in_obs 0
    set layer ""
    set dropped 0
    while { [gets $in line] >= 0 } {
        set words [regexp -all -inline {\S+} $line]
        if { [lindex $words 0] eq "OBS" } { set in_obs 1 }
        if { $in_obs && [lindex $words 0] eq "END" && [llength $words] == 1 } { set in_obs 0 }
        if { $in_obs && [lindex $words 0] eq "LAYER" } { set layer [lindex $words 1] }
        if { $in_obs && $layer eq "TopMetal1" } {
            if { [lindex $words 0] eq "RECT" } { incr dropped }
            continue
        }
        puts $lef $line
    }
    close $in
    close $lef
    file delete $closed
    if { $dropped == 0 } {
        utl::error FLW 932 "The abstract closed no TopMetal1; expected one obstruction to open."
    }
    puts "Abstract: $dropped TopMetal1 obstruction opened between the supply straps"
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
