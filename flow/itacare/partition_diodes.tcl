# -----------------------------------------------------------------------------
# partition_diodes.tcl    Antenna diodes on the partitions' long inputs
# -----------------------------------------------------------------------------

# A partition input's gate sits below the partition's own Metal4, which the
# abstract gives as partial areas. Sign-off counts them with the top's wire
# and read ratios of 204 to 238 against 200 on register-bus inputs, where
# the flow's own check saw none. Each input that the top drives over a long
# wire therefore gets a diode on the nearest row of a region, before global
# routing. AFE inputs, whose buffers stand beside the pins, and the clock
# are left out.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]

set region_rows {}
foreach row [$block getRows] {
    if { [regexp {^(northeast|southwest)_row_} [$row getName]] } { lappend region_rows $row }
}

set count 0
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "trx" } { continue }
    foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set pin [[$iterm getMTerm] getName]
        if { [string match afe_* $pin] || $pin in {clk_core cfg_customer} } { continue }
        set net [$iterm getNet]
        if { $net eq "NULL" } { continue }

        # Nearest point of a region row to the pin
        set box [$iterm getBBox]
        set px  [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set py  [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set best ""
        foreach row $region_rows {
            set area [$row getBBox]
            set x [expr { min(max($px, [$area xMin]), [$area xMax] - [$diode getWidth]) }]
            set distance [expr { hypot($x - $px, [$area yMin] - $py) }]
            if { $best eq "" || $distance < [lindex $best 0] } {
                set best [list $distance $x [$area yMin] [$row getOrient]]
            }
        }
        lassign $best distance x y orient
        set cell [odb::dbInst_create $block $diode [string map {[ _ ] {}} "[$inst getName]_${pin}_diode"]]
        [$cell findITerm A] connect $net
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr count
    }
}
global_connect
detailed_placement
check_placement
puts "Partition input diodes: $count"
