# -----------------------------------------------------------------------------
# config.mk    Partition settings for the floorplan check cases
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export TARGET_UTILIZATION = 52
export PLACED_AREA_GROWTH = 1.17
export SCAN_CHAIN_LIMIT   = 1000
