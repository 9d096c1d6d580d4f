# -----------------------------------------------------------------------------
# itacare_func.sdc    Top-level functional mode
# -----------------------------------------------------------------------------

# Test mode is off, so both clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every register takes its functional input.
set_case_analysis 0 [get_ports scan_en]
