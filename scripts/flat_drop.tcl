# -----------------------------------------------------------------------------
# flat_drop.tcl    Static IR drop of the merged supply grid
# -----------------------------------------------------------------------------

set out      $::env(FLAT_DROP_DIR)
set scale    $::env(FLAT_DROP_SCALE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set rails    {VDD VSS}

# The limit holds at 1.25 times the workload's power and scales with it.
set limit    [expr {2.0 * $scale / 1.25}]

proc fail { message } {
    puts "FLATDROP FAIL $message"
    exit 1
}

proc read_table { path } {
    if { ![file readable $path] } {
        fail "missing $path"
    }
    set stream [open $path r]
    set rows [split [string trim [read $stream]] "\n"]
    close $stream
    return $rows
}

# Faults of the connectivity check, counted by kind, with the first place
proc grid_faults { path } {
    set counts {}
    set first ""
    foreach line [read_table $path] {
        if { [regexp {violation type:\s*(.*)} $line -> kind] } {
            dict incr counts [string trim $kind]
        } elseif { $first eq "" && [regexp {bbox = (.*)} $line -> box] } {
            set first [string trim $box]
        }
    }
    set text {}
    dict for {kind count} $counts {
        lappend text "$count x [string tolower $kind]"
    }
    return "[join $text {, }], first $first"
}

if { [catch {

# -----------------------------------------------------------------------------
# Libraries and merged layout
# -----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_lef $out/probe.lef
read_def $out/flat.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Layer resistances
# -----------------------------------------------------------------------------

# Sheet and cut resistances come from the kit's technology LEF (IHP SG13G2,
# libs.ref/sg13g2_stdcell), not from the flow's copy that the layout is read with.
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set layer ""
set resistances {}
foreach line [read_table $kit_lef] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            if { [llength $words] == 2 } { set layer [lindex $words 1] }
        }
        END {
            set layer ""
        }
        RESISTANCE {
            if { $layer ne "" } { dict set resistances $layer [lindex $words end-1] }
        }
    }
}
foreach layer [$tech getLayers] {
    if { [$layer getType] ni {ROUTING CUT} } { continue }
    set name [$layer getName]
    if { ![dict exists $resistances $name] } {
        fail "no resistance for $name in $kit_lef"
    }
    $layer setResistance [dict get $resistances $name]
    puts [format "resistance  %-10s %s" $name [dict get $resistances $name]]
}

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set cells 0
set probes 0
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
    set supplies 0
    foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } { continue }
        incr supplies
        incr supply_pins
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getName] ni $rails } {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if { $supplies == 0 } {
        lappend unconnected [$inst getName]
    }
    if { [string match flat_drop_probe_* [$inst getName]] } {
        incr probes
    } else {
        incr cells
    }
}
puts "connected   $supply_pins supply pins of $cells cells and $probes probes"
if { [llength $unconnected] > 0 } {
    fail "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
}

# -----------------------------------------------------------------------------
# Instance powers
# -----------------------------------------------------------------------------

set total 0.0
set owner_of {}
foreach row [read_table $out/power.tsv] {
    lassign [split $row "\t"] name watts owner
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
    dict set owner_of $name $owner
}
if { [dict size $owner_of] != $cells } {
    fail "[dict size $owner_of] powers for $cells cells"
}
foreach row [read_table $out/probes.tsv] {
    lassign [split $row "\t"] name net owner
    set_pdnsim_inst_power -inst $name -power 0.0
    dict set owner_of $name "$owner pins"
}
puts [format "power       %.2f mW at %sx over %d cells" [expr {$total * 1e3}] $scale $cells]

set supply [string trim [lindex [split [lindex [read_table $out/VDD.vsrc] 0] ","] 3]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# -----------------------------------------------------------------------------
# Solve each rail
# -----------------------------------------------------------------------------

set regions {}
foreach row [read_table $out/regions.tsv] {
    lappend regions [split $row "\t"]
}
set summary {}
set table [list [format "%-4s  %-15s  %7s  %6s" rail where mV %]]
set worst {}
foreach net $rails {
    set voltages $out/$net.voltage.csv
    file delete -force $voltages $out/$net.errors
    set failed [catch {
        with_output_to_variable report {
            analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages -error_file $out/$net.errors
        }
    } message]
    if { [file exists $out/$net.errors] && [file size $out/$net.errors] > 0 } {
        fail "$net [grid_faults $out/$net.errors] ($message)"
    }
    if { $failed } {
        fail "$net solver: $message"
    }
    puts $report
    if { ![regexp {Worstcase IR drop:\s*(\S+)} $report -> solver_drop] } {
        fail "$net no result from the solver"
    }

    # Worst cell, and the worst cell and pin of each partition
    set reference [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst_drop -1.0
    set drops {}
    set solved {}
    foreach row [lrange [read_table $voltages] 1 end] {
        lassign [split $row ","] inst terminal layer x y volts
        if { ![dict exists $owner_of $inst] } {
            fail "$net voltage of an unknown instance $inst"
        }
        set drop [expr {abs($reference - $volts)}]
        set owner [dict get $owner_of $inst]
        dict set solved $inst 1
        if { ![dict exists $drops $owner] || $drop > [dict get $drops $owner] } {
            dict set drops $owner $drop
        }
        if { $drop > $worst_drop && ![string match "* pins" $owner] } {
            set worst_drop $drop
            set worst_place [list $inst $x $y]
        }
    }
    set expected [expr {$cells + [llength [lsearch -all -glob [dict keys $owner_of] flat_drop_probe_${net}_*]]}]
    if { [dict size $solved] != $expected } {
        fail "$net voltages for [dict size $solved] of $expected cells and probes"
    }

    lassign $worst_place inst x y
    set where "top, outside the rows"
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
            set where $name
            break
        }
    }
    set percent [expr {100.0 * $worst_drop / $supply}]
    dict set worst $net $percent
    lappend summary [format "%-4s worst %.2f mV (%.2f%%) at (%.1f, %.1f) in %s, cell %s; solver %.2f mV" \
        $net [expr {$worst_drop * 1e3}] $percent $x $y $where $inst [expr {$solver_drop * 1e3}]]
    foreach owner [lsort [dict keys $drops]] {
        set drop [dict get $drops $owner]
        lappend table [format "%-4s  %-15s  %7.2f  %6.2f" $net $owner [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
    }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set verdict PASS
foreach net $rails {
    if { [dict get $worst $net] > $limit } { set verdict FAIL }
}
lappend summary [format "power %.2f mW at %sx; scaled to 1.00x the drops are VDD %.2f%% VSS %.2f%%" \
    [expr {$total * 1e3}] $scale [expr {[dict get $worst VDD] / $scale}] [expr {[dict get $worst VSS] / $scale}]]
lappend summary [format "FLATDROP %s VDD %.2f%% VSS %.2f%% (limit %.2f%%)" \
    $verdict [dict get $worst VDD] [dict get $worst VSS] $limit]
set summary [concat $table $summary]

set stream [open $out/summary.txt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]

} error] } {
    fail "error: $error"
}

if { $verdict ne "PASS" } {
    exit 1
}
