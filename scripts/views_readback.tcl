# -----------------------------------------------------------------------------
# views_readback.tcl    Hand-off views read back as an integrator would
# -----------------------------------------------------------------------------

set read     $::env(READBACK_VIEW)
set mode     $::env(READBACK_MODE)
set corner   $::env(READBACK_CORNER)
set views    $::env(READBACK_VIEWS)
set out      $::env(READBACK_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set corners {
    slow {stdcell slow_1p08V_125C  sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C    sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C  sram fast_1p32V_m55C}
}
set suffix [dict get $corners $corner]

# Any failure to read a view ends the session with this line and exit 1
proc fail { text } {
    puts "VIEWS FAIL $text"
    exit 1
}

proc require_file { path } {
    if { ![file readable $path] } {
        fail "missing file $path"
    }
    return $path
}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

read_lef [require_file $platform/lef/sg13g2_tech.lef]
read_lef [require_file $platform/lef/sg13g2_stdcell.lef]
foreach macro $macros {
    read_lef [require_file $sram/lef/$macro.lef]
}

# -----------------------------------------------------------------------------
# Abstract against the pin list
# -----------------------------------------------------------------------------

# Both sides are reduced to one "pin,direction,layer" line for each layer
# that a pin has shapes on.
proc pin_list_lines { path } {
    set stream [open [require_file $path]]
    set lines [split [read -nonewline $stream] \n]
    close $stream
    if { [lindex $lines 1] ne "pin,direction,use,layer,x_um,y_um,edge,from_edge_um" } {
        fail "pin list $path: unexpected header [lindex $lines 1]"
    }
    set found {}
    foreach line [lrange $lines 2 end] {
        set fields [split $line ,]
        if { [llength $fields] != 8 } {
            fail "pin list $path: unparsed line $line"
        }
        lassign $fields pin direction use layer
        dict set found "$pin,$direction,$layer" $use
    }
    return $found
}

if { $read eq "model" } {
    if { [catch { read_lef [require_file $views/itacare.lef] } message] } {
        fail "abstract $views/itacare.lef: $message"
    }
    set master [[ord::get_db] findMaster itacare]
    if { $master eq "NULL" } {
        fail "abstract $views/itacare.lef defines no macro itacare"
    }
    set abstract {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set abstract "[$mterm getName],[$mterm getIoType],[[$box getTechLayer] getName]" [$mterm getSigType]
            }
        }
    }
    set pin_list [pin_list_lines $views/itacare_pins.csv]

    set missing [lmap key [dict keys $pin_list] { if { [dict exists $abstract $key] } continue; set key }]
    set extra   [lmap key [dict keys $abstract] { if { [dict exists $pin_list $key] } continue; set key }]
    if { [llength $missing] || [llength $extra] } {
        fail "abstract and pin list differ: [llength $missing] only in the pin list ([lrange $missing 0 4]),\
              [llength $extra] only in the abstract ([lrange $extra 0 4])"
    }
    puts "Abstract: [dict size $abstract] pin layers, equal to the pin list"
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

read_liberty [require_file $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib]

if { $read eq "model" } {
    # The block's model in a wrapper whose ports carry the block's names, so
    # the constraints apply unchanged. Buses are rebuilt from the pin list.
    if { [catch { read_liberty [require_file $views/itacare_$corner.lib] } message] } {
        fail "timing model $views/itacare_$corner.lib: $message"
    }
    set widths {}
    set directions {}
    dict for { key use } $pin_list {
        lassign [split $key ,] pin direction
        if { $use ni {SIGNAL CLOCK} } {
            continue
        }
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $pin -> pin bit
        if { ![dict exists $widths $pin] || [dict get $widths $pin] < $bit } {
            dict set widths $pin $bit
        }
        dict set directions $pin [string tolower $direction]
    }
    set wrapper $out.wrapper.v
    set stream [open $wrapper w]
    puts $stream "module itacare_wrapper ("
    puts $stream "    [join [dict keys $widths] ",\n    "]"
    puts $stream ");"
    dict for { pin msb } $widths {
        set range [expr { $msb >= 0 ? "\[$msb:0\] " : "" }]
        puts $stream "    [dict get $directions $pin] $range$pin;"
    }
    puts $stream "    itacare u_itacare ("
    puts $stream "        [join [lmap pin [dict keys $widths] { string cat ".$pin" "($pin)" }] ",\n        "]"
    puts $stream "    );"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design itacare_wrapper
} else {
    # The routed netlist with the partition's and the SRAM's own views
    read_lef [require_file $::env(READBACK_PARTITION)/trx.lef]
    read_liberty [require_file $::env(READBACK_PARTITION)/trx_$corner.lib]
    foreach macro $macros {
        read_liberty [require_file $sram/lib/${macro}_[dict get $suffix sram].lib]
    }
    if { [catch { read_verilog [require_file $views/itacare.v]; link_design itacare } message] } {
        fail "netlist $views/itacare.v: $message"
    }
    set spef $views/itacare_$corner.spef
    if { [catch { read_spef [require_file $spef] } message] } {
        fail "parasitics $spef: $message"
    }
}

set sdc $views/itacare_${mode}_$corner.sdc
if { [catch { read_sdc [require_file $sdc] } message] } {
    fail "constraints $sdc: $message"
}

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

# The worst path to every endpoint, kept where it starts at an input or
# ends at an output of the block; the comparison groups them by port.
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] 1
}
set stream [open $out w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set start  [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        if { ![dict exists $ports $start] && ![dict exists $ports $finish] } {
            continue
        }
        puts $stream [join [list $side $start $finish [get_property $end slack]] \t]
    }
}
close $stream
puts "VIEWS READ $read $mode $corner"
