# -----------------------------------------------------------------------------
# itacare_shift.sdc    Top-level scan shift mode
# -----------------------------------------------------------------------------

# Test mode puts the scan clock on both trees and holds both resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Scan shift selects every register's scan input.
set_case_analysis 1 [get_ports scan_en]
