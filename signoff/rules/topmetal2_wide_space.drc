# =============================================================================
# topmetal2_wide_space.drc
# The kit's recommended TopMetal2 space beside wide lines (TM2.bR)
# =============================================================================
# The kit's rule manual, section 5.25, rule TM2.bR: TopMetal2 lines at least
# one of which is wider than 5.0 um are 5.0 um apart wherever they run side
# by side for more than 50.0 um, except within IND regions. The sign-off's
# drc leaves this recommended rule out, so the chip runs it as its own deck.
#
# Wide parts are those that survive an opening by half the width. Two
# checks make the rule:
#   - space and notch between wide parts, two wide lines side by side;
#   - separation of any line from a wide part, as in the kit's own deck,
#     which reports only this second case.
# Run by signoff with $input, $top_cell and $report set; by hand as
#   klayout -b -r signoff/rules/topmetal2_wide_space.drc -rd input=GDS \
#       -rd top_cell=CELL -rd report=LYRDB
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

space = 5.0
width = 5.0
run   = 50.0

topmetal2 = input(134, 0).not(input(27, 0))
wide      = topmetal2.sized(-(width / 2).um).sized((width / 2).um)
limits    = projection_limits((run + 0.001).um, nil)
pairs     = wide.space(space.um, projection, limits) + topmetal2.sep(wide, space.um, projection, limits)
pairs.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{width} um, over a run of more than #{run} um, is #{space} um")
