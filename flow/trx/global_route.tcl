# -----------------------------------------------------------------------------
# global_route.tcl    Layer capacity and input diodes of the partition
# -----------------------------------------------------------------------------

source $::env(FLOW_COMMON_DIR)/global_route.tcl
source $::env(FLOW_LEVEL_DIR)/input_diodes.tcl
