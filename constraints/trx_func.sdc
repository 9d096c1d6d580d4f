# -----------------------------------------------------------------------------
# trx_func.sdc    Partition functional mode
# -----------------------------------------------------------------------------

# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every register takes its functional input.
set_case_analysis 0 [get_ports scan_en]
