# -----------------------------------------------------------------------------
# edge_picture.tcl    Layout picture of a box of a routed level, top metals shown
# -----------------------------------------------------------------------------

# Draws the box PICTURE_AREA (x0 y0 x1 y1 in um) of PICTURE_DEF, with every
# layer shown, the supply straps of the two top metals included, and fill
# cells left out.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_FILE)
