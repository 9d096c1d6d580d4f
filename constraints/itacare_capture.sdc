# -----------------------------------------------------------------------------
# itacare_capture.sdc    Top-level scan capture mode
# -----------------------------------------------------------------------------

# Test mode puts the scan clock on both trees and holds both resets inactive.
set_case_analysis 1 [get_ports test_mode]
# Capture takes the functional inputs of every register on one scan clock edge.
set_case_analysis 0 [get_ports scan_en]
