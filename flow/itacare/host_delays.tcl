# -----------------------------------------------------------------------------
# host_delays.tcl    Delay cells on the host port's inputs
# -----------------------------------------------------------------------------

# In shift and capture the host inputs are timed from the core tree's mean
# arrival, while the host registers are clocked from the host tree, which
# the test clock balance sets up to 0.56 ns later at the fast corner. With
# the deeper gated core tree of release 2.0, hold repair left these inputs
# 0.017 to 0.119 ns short after routing, and its estimate before routing
# moved by over 0.1 ns on them. Each input therefore gets three delay cells
# in a row, about 0.74 ns at the fast corner and 1.6 ns at the slow one,
# against 20 ns of setup budget in every mode. The port buffering after
# global placement puts its buffer ahead of them and keeps them.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set stages 3

set delayed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if { [$bterm getIoType] ne "INPUT" || ![regexp {^host_(req|we|addr|wdata)(\[\d+\])?$} $port] } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] == 0 } { continue }

    set name  [string map {[ _ ] _} $port]
    set loads [$net getITerms]
    set from  $net
    for { set stage 0 } { $stage < $stages } { incr stage } {
        set cell [odb::dbInst_create $block $master ${name}_${stage}_hold_delay]
        set to   [odb::dbNet_create $block ${name}_delayed_${stage}]
        [$cell findITerm A] connect $from
        [$cell findITerm X] connect $to
        set from $to
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $from
    }
    incr delayed
}
if { $delayed == 0 } {
    utl::error FLW 980 "Host delay cells: no host input with loads found."
}
puts "Host delay cells: $stages on each of $delayed inputs"
