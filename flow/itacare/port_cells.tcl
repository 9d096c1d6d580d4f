# -----------------------------------------------------------------------------
# port_cells.tcl    Cells set by their ports before global placement
# -----------------------------------------------------------------------------

source $::env(FLOW_LEVEL_DIR)/afe_buffers.tcl
source $::env(FLOW_LEVEL_DIR)/clock_entry.tcl
source $::env(FLOW_LEVEL_DIR)/host_delays.tcl
source $::env(FLOW_LEVEL_DIR)/read_data_delays.tcl
