# -----------------------------------------------------------------------------
# rows.tcl    Rows cut around the memories
# -----------------------------------------------------------------------------

# Rows stop short of the macros so that no cell abuts an SRAM edge; the
# register rows at the pin edges sit just outside this halo.
cut_rows -halo_width_x 8 -halo_width_y 4
