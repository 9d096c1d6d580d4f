# -----------------------------------------------------------------------------
# views_sdc.tcl    Self-contained hand-off constraints for one mode and corner
# -----------------------------------------------------------------------------

set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set sources  $::env(VIEW_MODE_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro    RM_IHPSG13_2P_256x16_c2_bm_bist
set out      $::env(VIEW_DIR)/itacare_${mode}_${corner}.sdc

# -----------------------------------------------------------------------------
# Layout of this corner
# -----------------------------------------------------------------------------

# The same libraries and parasitics as the timing model of this corner, so
# the latencies written below are the ones that the model holds.
set corners {
    slow {stdcell slow_1p08V_125C  sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C    sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C}
}
set suffix [dict get $corners $corner]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
read_liberty $sram/lib/${macro}_[dict get $suffix sram].lib
read_liberty $::env(PARTITION_VIEWS)/trx_$corner.lib

read_db $::env(VIEW_SOURCE)
read_spef $::env(VIEW_SPEF)

# -----------------------------------------------------------------------------
# Clock arrival at the block's registers
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $sources {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The early and late arrival at every rising-edge register of each clock,
# averaged. Macros and clock gates are not sinks of the tree.
set latency {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if { [get_property $cell is_macro] } {
            continue
        }
        if { [llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]] } {
            continue
        }
        with_output_to_variable text { report_arrival -digits 6 $pin }
        if { [regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> pin_early pin_late] } {
            set early [expr { $early + $pin_early }]
            set late  [expr { $late + $pin_late }]
            incr count
        }
    }
    if { $count == 0 } {
        utl::error FLW 991 "No register takes $name in mode $mode"
    }
    dict set latency $name [list [expr { $early / $count }] [expr { $late / $count }] $count]
}

# -----------------------------------------------------------------------------
# Constraints with the helper resolved
# -----------------------------------------------------------------------------

# Port lists kept in variables are written out in place, and each budget
# taken against the mean arrival gets that arrival as a number. An input
# arrives the budget after the mean arrival and an output is needed the
# budget before it, so the arrival is added to input delays and subtracted
# from output delays. A -max value takes the late arrival and a -min value
# the early one, as the sign-off's reference register does under the
# derates.
set port_lists {}
set budget_clocks {}
set body {}

# Plain settings (the core period of the mode and the tables keyed by it)
# are evaluated in an interpreter of their own, and their values are written
# in place of each use, so the output names no variable.
set settings [interp create]
set interp_variables [$settings eval { info vars }]
if { [info exists ::env(CORE_PERIOD)] } {
    $settings eval [list set ::env(CORE_PERIOD) $::env(CORE_PERIOD)]
}

proc resolve_settings { settings text } {
    while { [regexp {\[dict get \$(\w+) (\w+)\]} $text use variable key] } {
        set text [string map [list $use [$settings eval [list dict get [$settings eval [list set $variable]] $key]]] $text]
    }
    foreach variable [$settings eval { info vars }] {
        if { $variable in $::interp_variables } {
            continue
        }
        regsub -all "\\\$$variable\\M" $text [$settings eval [list set $variable]] text
    }
    return $text
}

foreach sdc $sources {
    set stream [open $sdc]
    set lines [split [read -nonewline $stream] \n]
    close $stream

    # The source's own banner gives way to a label
    set start 0
    while { $start < [llength $lines] && [string match "#*" [lindex $lines $start]] } {
        incr start
    }
    lappend body "# From [file tail $sdc]"

    set command ""
    foreach line [lrange $lines $start end] {
        if { $command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]]) } {
            lappend body $line
            continue
        }
        append command $line \n
        if { ![info complete $command] } {
            continue
        }
        set text [string trim $command]
        set command ""

        if { [regexp {^source\s} $text] } {
            continue
        }
        if { [regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock] } {
            dict set budget_clocks $variable $clock
            lassign [dict get $latency $clock] early late
            lappend body [format "# %s reaches the block's registers at %.3f ns early and %.3f ns late on average." \
                $clock $early $late]
            continue
        }
        if { [regexp {^set\s+(\w+)\s+(\[get_ports\s.*\])$} $text -> variable query] } {
            dict set port_lists $variable [regsub -all {\s+} $query " "]
            continue
        }
        if { [regexp {^(set|if)\s} $text] } {
            $settings eval $text
            continue
        }
        set text [resolve_settings $settings $text]

        set text [regsub -all {\s+} $text " "]
        set budget_clock ""
        dict for { variable clock } $budget_clocks {
            if { [string first "{*}\$$variable " $text] >= 0 } {
                set text [string map [list "{*}\$$variable " "-clock $clock "] $text]
                set budget_clock $clock
            }
        }
        if { $budget_clock ne "" && [regexp {^set_(input|output)_delay .*-(max|min) ([-0-9.]+) } $text -> direction bound value] } {
            lassign [dict get $latency $budget_clock] early late
            set arrival [expr { $bound eq "max" ? $late : $early }]
            if { $direction eq "output" } {
                set arrival [expr { -$arrival }]
            }
            set text [regsub { -(max|min) [-0-9.]+ } $text " -\\1 [format %.3f [expr { $value + $arrival }]] "]
        }
        dict for { variable query } $port_lists {
            regsub -all "\\\$$variable\\M" $text [string map {& \\& \\ \\\\} $query] text
        }
        if { [string first "\$" $text] >= 0 || [string first "\[at_mean_arrival" $text] >= 0 } {
            utl::error FLW 990 "Cannot resolve in [file tail $sdc]: $text"
        }
        lappend body $text
    }
    lappend body ""
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

set mode_titles {
    func    "Functional mode"
    func160 "Functional mode at 160 MHz"
    shift   "Scan shift mode"
    capture "Scan capture mode"
}
set stream [open $out w]
puts $stream "# [string repeat - 77]"
puts $stream "# [file tail $out]    [dict get $mode_titles $mode], $corner corner, self-contained"
puts $stream "# [string repeat - 77]"
puts $stream ""
puts $stream "# Written by flow/itacare/views_sdc.tcl from [join [lmap sdc $sources {file tail $sdc}] { and }]"
puts $stream "# and the routed database. Regenerate it with make views, never edit it."
puts $stream "#"
puts $stream "# Each port budget counts from the mean arrival of its clock at the block's"
puts $stream "# registers at this corner, so the arrival is written into the delay:"
puts $stream "# added to input delays, subtracted from output delays, the late arrival"
puts $stream "# in -max values and the early one in -min values. The clock ports take an"
puts $stream "# ideal edge with no source latency."
puts $stream ""
foreach line $body {
    puts $stream $line
}
puts $stream "# [string repeat - 77]"
puts $stream "# Clocks through the block's own tree"
puts $stream "# [string repeat - 77]"
puts $stream ""
puts $stream "set_propagated_clock \[all_clocks\]"
close $stream

puts "Constraints $mode $corner: [dict size $budget_clocks] budget clocks, [dict size $port_lists] port lists"
dict for { clock value } $latency {
    lassign $value early late count
    puts [format "Mean arrival %-9s early %.4f late %.4f ns at %d registers" $clock $early $late $count]
}
