# -----------------------------------------------------------------------------
# topmetal2_wide_space.drc    TopMetal2 space beside wide lines
# -----------------------------------------------------------------------------
#
# Layout rule TM2.bR: beside a TopMetal2 line wider than 5.0 um, over a
# parallel run of more than 50.0 um, the space to any other TopMetal2 is at
# least 5.0 um. The kit's KLayout deck checks the space from all TopMetal2 to
# the wide part of it, with the default shielding, so the edge of the wide
# line itself hides the gap between two wide lines and the rule finds
# nothing there. Here each edge pair is seen, whatever lies between
# (transparent), and a gap between two wide lines is reported once from each
# side.
#
# The top's sign-off runs this script as one of its own decks, with $input,
# $top_cell and $report set; tests/scripts/test_topmetal2_wide_space.py runs
# it on small layouts made for each case.

source($input, $top_cell)
report("TopMetal2 space beside lines wider than 5.0 um", $report)
deep

space      = 5.0
half_width = 2.5   # an opening by this much leaves only what is wider than 5.0 um
run        = 50.0

metal = polygons(134, 0)
wide  = metal.sized(-half_width.um).sized(half_width.um)
metal.sep(wide, space.um, projection_limits(run.um + 0.001.um, nil), transparent)
     .output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um: 5.0 um")
