# -----------------------------------------------------------------------------
# picture.tcl    Layout picture of a placed level
# -----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The two top metals hold only supply straps and are left out, so that the
# cells and macros stay visible.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_FILE)
