# -----------------------------------------------------------------------------
# endpoint_timing.tcl    Failing setup endpoints of one level
# -----------------------------------------------------------------------------

set level    $::env(ENDPOINT_LEVEL)
set layout   $::env(ENDPOINT_LAYOUT)
set limit    [expr { [info exists ::env(ENDPOINT_LIMIT)] ? $::env(ENDPOINT_LIMIT) : 5000 }]
set spef     [expr { [info exists ::env(ENDPOINT_SPEF)] ? $::env(ENDPOINT_SPEF) : "" }]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set out      $::env(ENDPOINT_OUT)
file mkdir [file dirname $out]

# -----------------------------------------------------------------------------
# Slow corner and layout
# -----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The top places the partition as a block, from its abstract and timing view.
if { $level eq "itacare" } {
    read_lef $::env(ENDPOINT_VIEWS)/trx.lef
    read_liberty $::env(ENDPOINT_VIEWS)/trx_slow.lib
}

if { [file extension $layout] eq ".odb" } {
    read_db $layout
} else {
    read_def $layout
}
set design [[ord::get_db_block] getName]
if { $design ne $level } {
    utl::error FLW 970 "$layout holds $design, not $level"
}
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Parasitics, then constraints
# -----------------------------------------------------------------------------

# Parasitics come first, so that the mean clock arrival that the port
# budgets count from sees the same wires as the checks.
if { $spef eq "" } {
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# A routed layout has its clock tree, so port budgets count from the
# registers' mean clock arrival, as sign-off counts them.
if { $spef ne "" } {
    set ::clock_tree_built 1
}
foreach sdc $::env(ENDPOINT_SDC) {
    read_sdc $sdc
}
if { $spef ne "" } {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Failing endpoints
# -----------------------------------------------------------------------------

proc pin_cell { pin } {
    if { [$pin is_top_level_port] } {
        return port
    }
    return [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
}

proc clock_name { path property } {
    set clock [get_property $path $property]
    if { $clock eq "" || $clock eq "NULL" } {
        return none
    }
    return [get_name $clock]
}

set negative [sta::endpoint_violation_count max]
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set paths [lrange $paths 0 [expr { $limit - 1 }]]

set stream [open $out w]
puts $stream [join {endpoint slack startpoint start_clock end_clock start_cell end_cell max_fanout instances} "\t"]
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]

    # Instances along the path in order, and the largest fanout that a
    # driver on it sees
    set instances {}
    set fanout 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [$pin is_top_level_port] } {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if { [lindex $instances end] ne $name } {
            lappend instances $name
        }
        if { [get_property $pin direction] eq "output" } {
            set net [get_nets -quiet -of_objects $pin]
            if { $net ne "" } {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                set fanout [expr { max($fanout, $loads) }]
            }
        }
    }

    puts $stream [join [list \
        [get_full_name $end] \
        [format "%.3f" [get_property $path slack]] \
        [get_full_name $start] \
        [clock_name $path startpoint_clock] \
        [clock_name $path endpoint_clock] \
        [pin_cell $start] \
        [pin_cell $end] \
        $fanout \
        [join $instances ","]] "\t"]
}

# The closing line lets a reader tell a finished file from a cut one.
puts $stream [format "# negative %d written %d" $negative [llength $paths]]
close $stream

puts [format "ENDPOINTS %-8s negative %d written %d worst %.3f" $level $negative [llength $paths] \
    [worst_slack -max]]
