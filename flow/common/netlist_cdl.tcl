# -----------------------------------------------------------------------------
# netlist_cdl.tcl    Transistor-level netlist of a layout for LVS
# -----------------------------------------------------------------------------

read_db $::env(CDL_SOURCE)

# Decap cells carry devices that the extracted layout holds too.
write_cdl -include_fillers -masters $::env(CDL_MASTERS) $::env(CDL_FILE)
