# -----------------------------------------------------------------------------
# grade.mk    Speed grade that the layouts are closed at
# -----------------------------------------------------------------------------

# The 160 MHz grade's period binds every path of both grades, so synthesis,
# layout and the partition's views for the top are timed at it. Sign-off,
# flat timing and power name each mode's period themselves.
FLOW_CORE_PERIOD := 6.250
