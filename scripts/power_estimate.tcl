# -----------------------------------------------------------------------------
# power_estimate.tcl    Workload power of a placed database
# -----------------------------------------------------------------------------

# Typical corner
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}

read_db $::env(POWER_DB)

foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
}

# Register clock pins take the tree's slew once it is built
if { $::env(POWER_CLOCK_TREE) } {
    set_propagated_clock [all_clocks]
}

# Parasitics from placement
source $::env(POWER_RC)
estimate_parasitics -placement

# Workload activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out $::env(POWER_OUT)
file mkdir $out
write_verilog $out/netlist.v

# -----------------------------------------------------------------------------
# Power by instance
# -----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set added 0
set cells 0
foreach instance [get_cells *] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance $scene]] \t]

    if { [$instance liberty_cell] eq "NULL" } {
        continue
    }
    set cell_pins 0
    set cell_annotated 0
    foreach pin [get_pins -quiet -of_objects $instance] {
        if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
            continue
        }
        incr cell_pins
        if { [lindex [get_property $pin activity] 2] in {user saif vcd} } {
            incr cell_annotated
        }
    }
    if { $cell_pins > 0 } {
        incr cells
    }
    if { $cell_pins > 0 && $cell_annotated == 0 } {
        incr added
    } else {
        incr pins $cell_pins
        incr annotated $cell_annotated
    }
}
close $table

# -----------------------------------------------------------------------------
# Registers and clock network
# -----------------------------------------------------------------------------

# The clock network is walked back from every register and SRAM clock pin,
# through buffers, inverters, clock multiplexers and the clock input of each
# gate, so that enable logic stays out of it.
set groups [open $out/clocks.log w]
set registers [get_cells -quiet [all_registers -cells]]
foreach register $registers {
    puts $groups "GROUP sequential [string map {\\ {}} [get_full_name $register]]"
}

set sinks [all_registers -clock_pins]
foreach macro [get_cells -quiet -filter "is_macro==1" *] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction==input"] {
        if { [string match "*CLK" [get_property $pin name]] } {
            lappend sinks $pin
        }
    }
}

set clock_pins [open $out/clock_pins.tsv w]
puts $clock_pins "instance\tclock\tdensity"
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 } {
        continue
    }
    set register [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    set clock [get_property [lindex $clocks 0] name]
    puts $clock_pins "$register\t$clock\t[lindex [get_property $pin activity] 0]"
}
close $clock_pins

array set seen {}
array set network {}
set work $sinks
while { [llength $work] > 0 } {
    set pin [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [info exists seen([get_full_name $net])] } {
        continue
    }
    set seen([get_full_name $net]) 1
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { $driver eq "" } {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match "*lgcp*" $master] } {
        set inputs [get_pins -of_objects $cell -filter "name==CLK"]
    } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
    } elseif { [string match "*mux2*" $master] } {
        set inputs [get_pins -of_objects $cell -filter "name=~A*"]
    } else {
        continue
    }
    set network([string map {\\ {}} [get_full_name $cell]]) 1
    lappend work {*}$inputs
}
foreach name [lsort [array names network]] {
    puts $groups "GROUP clock $name"
}

foreach clock [all_clocks] {
    set period [expr { [get_property $clock period] * 1e-9 }]
    puts $groups "CLOCK [get_property $clock name] $period"
}
close $groups

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# Cells without a single annotated pin were added after the simulated
# netlist (clock tree, repair buffers) and take propagated activity. On every
# other cell, far fewer annotated pins than the sign-off check's 95% means
# that the activity's names did not match the database, so the figures are
# refused.
set share [expr { $pins ? 100.0 * $annotated / $pins : 0.0 }]
puts [format "ANNOTATED %.1f%% of %d pins, %d cells without activity" $share $pins $added]
report_power
if { $share < 95.0 } {
    puts "Error: only [format %.1f $share]% of the pins took the workload's activity"
    exit 1
}

# The top's clock tree and repair added a quarter of its logic cells, so
# only a database where most cells lack activity is refused.
if { $added > 0.5 * $cells } {
    puts "Error: $added cells took no activity, so the database does not match the simulated netlist"
    exit 1
}
