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

# TopMetal2 holds the partition's fill, in bands between the lanes that the
# top's supply straps cross, so the abstract closes the bands alone.
source $::env(FLOW_COMMON_DIR)/top_metal2_lanes.tcl

proc top_metal2_bands { } {
    set die    [[ord::get_db_block] getDieArea]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr { [$die dx] / double($dbu) }]
    set height [expr { [$die dy] / double($dbu) }]
    set lines  [list "    LAYER TopMetal2 ;"]
    set bottom 0.0
    foreach centre [concat [top_metal2_lanes $height] [list ""]] {
        set top [expr { $centre eq "" ? $height : $centre - $::top_metal2_lane_width / 2.0 }]
        lappend lines [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $top]
        if { $centre ne "" } {
            set bottom [expr { $centre + $::top_metal2_lane_width / 2.0 }]
        }
    }
    return $lines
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
        if { $in_obs && [lindex $words 0] eq "END" && [llength $words] == 1 } {
            set in_obs 0
            foreach band [top_metal2_bands] { puts $lef $band }
        }
        if { $in_obs && [lindex $words 0] eq "LAYER" } { set layer [lindex $words 1] }
        if { $in_obs && $layer in {TopMetal1 TopMetal2} } {
            if { [lindex $words 0] eq "RECT" && $layer eq "TopMetal1" } { incr dropped }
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
