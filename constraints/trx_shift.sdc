# -----------------------------------------------------------------------------
# trx_shift.sdc    Partition scan shift mode
# -----------------------------------------------------------------------------

# Test mode is on for the whole scan pattern.
set_case_analysis 1 [get_ports test_mode]
# Scan shift selects every register's scan input.
set_case_analysis 1 [get_ports scan_en]
