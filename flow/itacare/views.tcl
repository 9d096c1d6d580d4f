# -----------------------------------------------------------------------------
# views.tcl    Hand-off views of the top: abstract, pin list, timing models
# -----------------------------------------------------------------------------

set view     $::env(VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro    RM_IHPSG13_2P_256x16_c2_bm_bist
set out      $::env(VIEW_DIR)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries of this corner only
# -----------------------------------------------------------------------------

# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses in the chip.
set corners {
    slow {stdcell slow_1p08V_125C  sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C    sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C}
}
if { [dict exists $corners $view] } {
    set suffix [dict get $corners $view]
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
    read_liberty $sram/lib/${macro}_[dict get $suffix sram].lib
    read_liberty $::env(PARTITION_VIEWS)/trx_$view.lib
}

read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if { $view eq "lef" } {
    write_abstract_lef -bloat_occupied_layers $out/itacare.lef
    exit
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Fill and decap cells stay out, having no signal pins. The antenna diodes
# stay in, because the parasitics load the nets with their pins.
if { $view eq "netlist" } {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if { [regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/itacare.v
    exit
}

# -----------------------------------------------------------------------------
# Pin list
# -----------------------------------------------------------------------------

# One line a pin shape: the port, its direction and use, its layer, the
# shape's centre in um, the nearest die edge and the shape's distance from
# it (the supply taps stand on the edge rails, inside the die).
if { $view eq "pins" } {
    set die    [$block getDieArea]
    set stream [open $out/itacare_pins.csv w]
    puts $stream "# itacare_pins.csv    Pins of the routed top, written by flow/itacare/views.tcl"
    puts $stream "pin,direction,use,layer,x_um,y_um,edge,from_edge_um"
    set rows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
                set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
                set gaps [dict create \
                    west  [expr { [$box xMin] - [$die xMin] }] \
                    east  [expr { [$die xMax] - [$box xMax] }] \
                    south [expr { [$box yMin] - [$die yMin] }] \
                    north [expr { [$die yMax] - [$box yMax] }]]
                set edge inside
                set nearest ""
                dict for { side gap } $gaps {
                    if { $nearest eq "" || $gap < $nearest } {
                        set nearest $gap
                        set edge $side
                    }
                }
                lappend rows [format "%s,%s,%s,%s,%.3f,%.3f,%s,%.3f" [$bterm getName] [$bterm getIoType] \
                    [$bterm getSigType] [[$box getTechLayer] getName] $x $y $edge [expr { $nearest / double($dbu) }]]
            }
        }
    }
    foreach row [lsort $rows] {
        puts $stream $row
    }
    close $stream
    puts "Pin list: [llength $rows] pin shapes"
    exit
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# The hand-off parasitics, which an integrator reads with the netlist. The
# layout tool's own extraction here left the timer without wire delays (a mean
# clock arrival of 1.42 ns at slow against 2.47 ns in sign-off).
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# The model carries the block's own clock tree delay, not the source's.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name itacare_$view $out/itacare_$view.lib
