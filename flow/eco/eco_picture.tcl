# -----------------------------------------------------------------------------
# eco_picture.tcl    Layout picture of an ECO's changed area
# -----------------------------------------------------------------------------

# Only what the ECO changed is drawn: the nets that it routed again
# (PICTURE_NETS) and the cells on them, over the blocks, in the box
# PICTURE_AREA (um). The other cells, wires, fill and the supply grid are
# taken out of this picture's copy of the layout.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set keep [dict create]
foreach name [split [string trim [exec cat $::env(PICTURE_NETS)]] "\n"] {
    dict set keep $name 1
}
set cells [dict create]
foreach net [$block getNets] {
    if { [dict exists $keep [$net getName]] } {
        foreach iterm [$net getITerms] {
            dict set cells [[$iterm getInst] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if { ![dict exists $keep [$net getName]] } {
        odb::dbNet_destroy $net
    }
}
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && ![dict exists $cells [$inst getName]] } {
        odb::dbInst_destroy $inst
    }
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
puts "ECO picture: [dict size $keep] nets, [dict size $cells] cells"

save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
