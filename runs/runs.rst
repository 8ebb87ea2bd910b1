==========
Run Table
==========

Every flow run that decided something is listed below, with its record. Timing
is setup at the slow corner (1.08 V, 125 C) with 5% derate and 0.26 ns of
setup uncertainty, in ``func`` mode, with ideal clocks until a clock tree is
built. Hold before the clock tree is indicative only. Area is the standard-cell
area of the level, without memories or lanes. For a routed run, slack and area
are the sign-off's, TNS is the flow's on its own extraction, hold is the worst
of all corners in ``func`` mode, and DRC is the router's violation count
followed by the kit deck's, where it was run.

===  =====  =============  =========  ========  ========  =========  ========  ========  ===========  ===============================
Run  Level  Stage reached  Commit     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area (um2)   Record
===  =====  =============  =========  ========  ========  =========  ========  ========  ===========  ===============================
01   lane   synthesis      dcf51e2 *  -         -         -          -         -          -            ``01_trial_synthesis.rst``
02a  lane   placement      dcf51e2 *  -0.121    -0.979    -0.596     not run   -          336,014      ``02_lane_first_placement.rst``
02b  lane   placement      973f1cc    -0.151    -6.259    -0.639     0         -          306,111      ``02_lane_first_placement.rst``
03   chip   placement      973f1cc    -0.021    -0.055    +0.228     not run   -          not kept     ``03_chip_first_placement.rst``
04a  lane   global route   6cd29d9    -0.902    -80.41    -0.639     0         -          305,362      ``04_floorplan_resize.rst``
04b  chip   global route   6cd29d9    +0.258    0         +0.233     0         -          30,794       ``04_floorplan_resize.rst``
06a  lane   global route   8e11626 *  -0.605    -17.14    n/r        0         -          not kept     ``06_lane_select_fanout.rst``
06b  lane   global route   8e11626 *  -0.607    -26.00    n/r        0         -          not kept     ``06_lane_select_fanout.rst``
08   chip   GDS, sign-off  f20412a    -3.608    -6.709    -0.093     0         0 / -      61,742       ``08_chip_first_route.rst``
09   chip   GDS, sign-off  2d8cc71    -3.511    -8.128    -0.902     0         0 / 9,911  65,857       ``09_chip_test_pins_antennas.rst``
===  =====  =============  =========  ========  ========  =========  ========  ========  ===========  ===============================

Runs 01 and 02a used the RTL of dcf51e2 with an earlier draft of the flow
scripts that 973f1cc committed. Runs 06a and 06b used the RTL files that
8e11626 committed, in a working tree that also held the matched-filter change
of 5cfb9fe; their placement slack was -0.127 and -0.176 ns. Run 02b's global route was
made outside the flow, so its slack is the placement figure.
Hold marked n/r was not recorded. Runs 08 and 09 used the placed lane's
abstract, its Liberty views and a GDS streamed from the placed lane, in place
of the routed lane, and their DRC column gives the router's count and the kit
deck's (run 09's deck was stopped before its end, see its record). Run 04a's slack is after global route with its parasitics (-0.213 ns after
placement). Runs 05 and 07 are bench runs, recorded in ``05_timing_loop_gains.rst`` and
``07_restart_error_bursts.rst``.
