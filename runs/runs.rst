==========
Run Table
==========

Every flow run that decided something is listed below, with its record. Timing
is setup at the slow corner (1.08 V, 125 C) with 5% derate and 0.26 ns of
setup uncertainty, in ``func`` mode, with ideal clocks until a clock tree is
built. Hold before the clock tree is indicative only. From run 11 on, hold is
the worst of the slow and fast corners with the tree built. Area is the
standard-cell area of the level, without memories, lanes or fill. Rows 12a to
12d, 13 and 14 give sign-off's own slack and area, with each corner extracted
by sign-off, and TNS is the flow's on its own extraction. DRC is the router's
violation count followed by the kit deck's, where it was run.

===  =====  =============  =========  ========  ========  =========  ========  =========  ==========  ==================================
Run  Level  Stage reached  Commit     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC        Area (um2)  Record
===  =====  =============  =========  ========  ========  =========  ========  =========  ==========  ==================================
01   lane   synthesis      dcf51e2 *  -         -         -          -         -          -           ``01_trial_synthesis.rst``
02a  lane   placement      dcf51e2 *  -0.121    -0.979    -0.596     not run   -          336,014     ``02_lane_first_placement.rst``
02b  lane   placement      973f1cc    -0.151    -6.259    -0.639     0         -          306,111     ``02_lane_first_placement.rst``
03   chip   placement      973f1cc    -0.021    -0.055    +0.228     not run   -          not kept    ``03_chip_first_placement.rst``
04a  lane   global route   6cd29d9    -0.902    -80.41    -0.639     0         -          305,362     ``04_floorplan_resize.rst``
04b  chip   global route   6cd29d9    +0.258    0         +0.233     0         -          30,794      ``04_floorplan_resize.rst``
06a  lane   global route   8e11626 *  -0.605    -17.14    n/r        0         -          not kept    ``06_lane_select_fanout.rst``
06b  lane   global route   8e11626 *  -0.607    -26.00    n/r        0         -          not kept    ``06_lane_select_fanout.rst``
08a  lane   global route   44ebe3f    -0.612    -25.93    -0.639     0         -          308,751     ``08_lane_slot_decodes.rst``
08b  lane   global route   72aaafc    +0.046    0         -0.639     0         -          307,900     ``08_lane_slot_decodes.rst``
08c  lane   global route   13cb794 *  +0.071    0         -0.639     0         -          307,488     ``08_lane_slot_decodes.rst``
08d  lane   global route   30c9d89    +0.347    0         -0.638     0         -          307,869     ``08_lane_slot_decodes.rst``
11   lane   clock tree     a29e10e    +0.028    0         +0.044     -         -          384,001     ``11_lane_scan_and_tree.rst``
12a  lane   routed         641878b    -0.050    -0.062    +0.049     0         0          384,930     ``12_lane_route_and_signoff.rst``
12b  lane   routed, ECO    5f7db91    -0.019    -0.019    +0.063     0         0          385,560     ``12_lane_route_and_signoff.rst``
12c  lane   routed, ECO    5739522    +0.130    0         +0.063     0         0          386,008     ``12_lane_route_and_signoff.rst``
12d  lane   routed, ECO    93fdcc9    +0.163    0         +0.061     0         0          386,259     ``12_lane_route_and_signoff.rst``
13   chip   GDS, sign-off  f20412a    -3.608    -6.709    -0.093     0         0 / -      61,742      ``13_chip_first_route.rst``
14   chip   GDS, sign-off  2d8cc71    -3.511    -8.128    -0.902     0         0 / 9,911  65,857      ``14_chip_test_pins_antennas.rst``
15a  lane   GDS, sign-off  d8a7cfc    +0.207    0         +0.042     0         0 / 0      387,240     ``15_frozen_rtl_both_levels.rst``
15b  chip   GDS, sign-off  d8a7cfc    -3.676    -8.402    pass       0         0 / n/r    38,021 *    ``15_frozen_rtl_both_levels.rst``
16a  lane   GDS, sign-off  5f77538    +0.207    0         +0.042     0         0 / 0      387,240     ``16_clean_build_chip_tree.rst``
16b  chip   GDS, sign-off  5f77538    -0.356    -1.43     +0.109     0         0 / 412    37,556 *    ``16_clean_build_chip_tree.rst``
17a  lane   GDS, sign-off  627e5c8 *  +0.156    0         +0.034     0         0 / 0      389,675     ``17_lane_reset_and_chip_closure.rst``
17b  chip   GDS, sign-off  0e40eb6    -0.455    -2.13     +0.117     0         0 / 412    39,962 *    ``17_lane_reset_and_chip_closure.rst``
20a  lane   GDS, sign-off  ba31b3a    +0.342    0         +0.039     0         0 / 0      389,668     ``20_clean_signoff.rst``
20b  chip   GDS, sign-off  ba31b3a    +0.307    0         +0.029     0         0 / 0      64,533      ``20_clean_signoff.rst``
21a  lane   sign-off       a86ef47    +0.342    0         +0.039     0         0 / 0      389,668     ``20_clean_signoff.rst``
21b  chip   cut off        a86ef47    n/r       n/r       n/r        n/r       n/r        n/r         ``20_clean_signoff.rst``
22a  lane   GDS, sign-off  601d305    +0.360    0         +0.035     0         0 / 0      389,797     ``22_rebuild_signoff.rst``
22b  chip   GDS, sign-off  601d305    +0.326    0         +0.019     0         0 / 0      64,380      ``22_rebuild_signoff.rst``
23a  lane   sign-off       9172a65    +0.360    0         +0.035     0         0 / 0      389,797     ``23_signoff_and_routed_hold.rst``
23b  chip   sign-off       9172a65    +0.326    0         +0.019     0         0 / 0      64,380      ``23_signoff_and_routed_hold.rst``
24a  lane   sign-off       28ba5fd    +0.360    0         +0.035     0         0 / 0      389,797     ``23_signoff_and_routed_hold.rst``
24b  chip   GDS, sign-off  28ba5fd    +0.201    0         +0.126     0         0 / 0      64,413      ``23_signoff_and_routed_hold.rst``
25a  lane   release        60f3075    +0.360    0         +0.035     0         0 / 0      389,797     ``25_release.rst``
25b  chip   release        60f3075    +0.201    0         +0.126     0         0 / 0      64,413      ``25_release.rst``
26a  lane   GDS, sign-off  fe5bf8e    +0.189    0         +0.012     0         0 / 0      389,668     ``26_clean_rebuild_release.rst``
26b  chip   GDS, sign-off  fe5bf8e    +0.286    0         +0.108     0         0 / 0      64,604      ``26_clean_rebuild_release.rst``
29a  lane   ECO, sign-off  843efe1    +0.126    0         +0.011     -         0 / n/r    389,940     ``29_lane_eco.rst``
29b  chip   ECO timing     843efe1    +0.286    0         +0.108     -         -          64,604      ``29_lane_eco.rst``
30a  lane   ECO, sign-off  bcf780b *  +0.101    0         +0.0115    -         0 / n/r    n/r         ``30_lane_eco_held_route.rst``
30b  lane   ECO, sign-off  bcf780b *  +0.164    0         +0.0112    -         0 / n/r    n/r         ``30_lane_eco_held_route.rst``
30d  lane   ECO, sign-off  bcf780b    +0.164    0         +0.0335    -         0 / 0      389,949     ``30_lane_eco_held_route.rst``
30e  chip   ECO, GDS       bcf780b    +0.286    0         +0.108     -         n/r        64,604      ``30_lane_eco_held_route.rst``
31a  lane   ECO, sign-off  0fbeec6    +0.164    0         +0.0335    0         0 / 0      389,949     ``31_release_1_2.rst``
31b  chip   ECO, sign-off  0fbeec6    +0.286    0         +0.108     0         0 / 0      64,604      ``31_release_1_2.rst``
32a  lane   ECO, sign-off  f9e8db9    +0.164    0         +0.0335    0         0 / 0      389,949     ``32_release_checks.rst``
32b  chip   ECO, sign-off  bcee655    +0.286    0         +0.108     0         0 / 0      64,604      ``32_release_checks.rst``
33a  lane   ECO, sign-off  d312641    +0.164    0         +0.0335    0         0 / 0      389,949     ``33_release_1_2_build.rst``
33b  chip   ECO, sign-off  d312641    +0.286    0         +0.108     0         0 / 0      64,604      ``33_release_1_2_build.rst``
34a  lane   sign-off       f730e56    +0.119    0         +0.026     0         0 / 0      390,550     ``34_revision_2_0_trial.rst``
34b  chip   sign-off       f730e56    -0.012    -0.021    +0.047     0         0 / n/r    63,453      ``34_revision_2_0_trial.rst``
34c  chip   sign-off       0bfd89b    +0.242    0         +0.056     0         0 / n/r    63,531      ``34_revision_2_0_trial.rst``
36a  lane   sign-off       387876e    +0.131    0         +0.051     0         0 / 0      392,350     ``36_revision_2_0_release_build.rst``
36b  chip   sign-off       387876e    +0.046    0         +0.038     0         0 / 0      63,936      ``36_revision_2_0_release_build.rst``
38a  lane   sign-off       af969bc    +0.131    0         +0.051     0         0 / 0      392,350     ``38_one_pass_rebuild.rst``
38b  chip   sign-off       af969bc    +0.046    0         +0.038     0         0 / 0      63,936      ``38_one_pass_rebuild.rst``
39a  lane   sign-off       b0d6f17    +0.131    0         +0.051     0         0 / 0      392,350     ``39_core_ring_spacing.rst``
39b  chip   sign-off       b0d6f17    +0.103    0         +0.050     0         0 / 0      63,803      ``39_core_ring_spacing.rst``
===  =====  =============  =========  ========  ========  =========  ========  =========  ==========  ==================================

Runs 01 and 02a used the RTL of dcf51e2 with an earlier draft of the flow
scripts that 973f1cc committed. Runs 06a and 06b used the RTL files that
8e11626 committed, in a working tree that also held the matched-filter change
of 5cfb9fe; their placement slack was -0.127 and -0.176 ns. Run 02b's global route was
made outside the flow, so its slack is the placement figure.
Hold marked n/r was not recorded. Runs 13 and 14 used the placed lane's
abstract, its Liberty views and a GDS streamed from the placed lane, in place
of the routed lane, and their DRC column gives the router's count and the kit
deck's (density only so far in run 14, see its record). Run 04a's slack is after global route with its parasitics (-0.213 ns after
placement). Runs 05 and 07 are bench runs, recorded in ``05_timing_loop_gains.rst`` and
``07_restart_error_bursts.rst``.
Run 08a is the control for record 08 on the RTL of 44ebe3f, and a second run
of it gave the same figures. Run 08c used the RTL of
13cb794 before its comments were revised. The placement slack of runs 08a to
08d was -0.150, +0.073, +0.059 and +0.282 ns. Record 08 also lists three runs
made on uncommitted trees.
Run 09 is a model and bench run, recorded in ``09_restart_start_samples.rst``.
Run 10 is the first run of the project's own checks, recorded in
``10_own_checks.rst``. Run 18 writes the hand-off views from run 16's build and
reads them back, recorded in ``18_handoff_views.rst``. Run 19 redraws the chip's
pad straps and fill on run 16's layout, recorded in ``19_chip_grid_and_fill.rst``. Run 17a used the flow
scripts of 627e5c8 to the lane's GDS and wrote its views again at 0e40eb6. In row 15b hold reads
pass because sign-off's hold check passed at every corner without a figure
copied here, the area is the flow's after placement, and the deck's DRC had not
finished (n/r). Rows 16a and 16b come from one clean build and ``make signoff``
(record 16). Row 16b's TNS is sign-off's sum over the failing endpoints, its
DRC column gives the router's count and the markers that sign-off counts, and
its area is the flow's after placement.
Rows 20a and 20b come from one ``make signoff`` from a clean checkout into an
empty build folder; rows 21a and 21b judge the same databases again at a later
commit, and run 21 was cut off by a machine shutdown during the chip's
sign-off (record 20). Their slack, hold and area are sign-off's, and their DRC
column gives the router's count and the kit deck's counted markers.
Rows 22a and 22b come from one ``make signoff`` from a clean checkout into an
empty build folder on a replaced machine; the chip's verdict there is FAIL on
the record of excepted endpoints alone (record 22).
Rows 23a and 23b, and 24a and 24b, each come from one ``make signoff`` from a
clean checkout, with run 22's build folder copied in; stages whose inputs
matched run 22's were not run again. Run 23 judges run 22's databases at the
commit that holds run 22's renewed record; run 24 adds the chip's routed hold
repair and builds the chip from it to GDS. Both end with the lane signed off
and the chip SIGNOFF OPEN on the two rows of ``signoff/pending`` alone
(record 23).
Rows 25a and 25b come from ``make signoff`` at the release commit, from a
clean checkout with run 24's build folder copied in, where no flow stage ran
again, and from ``signoff run --release`` at both levels on the same
databases. The lane passed with the release bars; the chip's release run
failed on its two rows of ``signoff/pending`` alone (record 25).
Rows 26a and 26b come from one ``make signoff`` from a clean checkout into an
empty build folder, with every sign-off corner timed on the kit's standard-cell
Liberty (revision 0.1.4) where earlier rows used the platform's 0.1.3; on
0.1.3 row 26a reads +0.342 and +0.039 ns, as row 20a. The chip's verdict in
run 26 is FAIL on the record's setup figure, besides its two open rows, and
the record was renewed from run 26 (record 26).
Run 27 is a model run on the lane's acquisition and error rate, recorded in
``27_acquisition_model.rst``. Run 28 is a model run of the ECO lane and of
lock hysteresis on leaving TRACK, recorded in ``28_eco_lane_model.rst``.
Run 29 builds the lane ECO on run 26's frozen databases and times the frozen
chip on the ECO lane's views; neither level was signed off there, and row 29a
gives the ECO stage's own figures and the sign-off items that were run
(record 29).
Run 30 builds the lane ECO again on run 26's frozen databases with the
changed nets routed among held wiring (record 30). Rows 30a and 30b come
from builds made while the stage was being changed, at the state that the
record describes, and give sign-off's figures from the items that were run;
row 30d is the stage of commit bcf780b with the whole lane sign-off, and row
30e the frozen chip timed on 30d's views and merged with its GDS.
Rows 31a and 31b come from one ``make -j 4 signoff`` at commit 0fbeec6 from a
clean checkout into an empty build folder, with the lock beside it: the
frozen levels rebuilt, the lane ECO stage, ``lane_eco`` and ``chip_eco``
sign-off, the own checks and flat timing on the ECO databases, and the
release runs beside it. Every database equals run 30's; overflow is the
frozen flow's. ``lane_eco`` is OPEN on its listed rows, and ``chip_eco``
FAIL on a stale pending row of ``record`` besides its open rows (record 31).
Rows 32a and 32b are whole ``lane_eco`` and ``chip_eco`` sign-off runs on run
31's databases, with no flow stage run again, each in a checkout of the
commit named, beside the own checks and flat timing at defb6c8 (record 32).
``lane_eco`` is OPEN on its two listed rows, and ``chip_eco`` OPEN on its
listed rows alone, with ``record`` passing at both levels; their release
runs at 3765aab fail on the same rows alone.
Rows 33a and 33b come from one ``make -j 4 signoff`` at commit d312641 from
a clean checkout into an empty build folder, with the lock beside it, and
the release runs, hand-off and pinout beside it in a second checkout. Every
database equals run 31's, and each GDS equals run 31's but for its header
dates. Both levels are OPEN on their listed rows alone, with ``record``
passing, and their release runs fail on the same rows alone (record 33).
Release 1.2 is tagged on the commit that holds record 33.
Rows 34a to 34c are the first build of revision 2.0, both levels from
synthesis with the folded RTL, in a build folder shared by checkouts of the
commits named while the flow was corrected (record 34). 34a is the lane's
whole sign-off run after the new hold stage, which failed only on
``record``. 34b and 34c are the chip's sign-off without ``drc``, ``lvs``,
``macros`` and ``mutants``, before and after the routed repair took its
further round; TNS of 34b is sign-off's total over the two failing
endpoints. The chip's GDS was not checked by the kit's deck in run 34.
Run 35 is a model run of the lane's symbol-rate tolerance, ``FREQ`` pull-in
and first lock window, recorded in ``35_model_margins.rst``.
Rows 36a and 36b are revision 2.0 with the ten-entry matched-filter line,
built from synthesis by ``make -j 4 signoff`` from an empty build folder at
commit b61c38a and continued in it at 8c4c7f1 from the chip's new sizing
stage (record 36). 36a is the lane's second whole sign-off run, SIGNOFF
PASS, and 36b the chip's, which failed only on the record's setup figure
besides its two listed rows, before that row was renewed. A second whole
run of the chip's sign-off on the same databases with the renewed row ended
SIGNOFF OPEN on its two listed rows alone (record 36, section 4).
Run 37 is a bench and lane model run of the recommended configuration, with
the bench's low_rate case at ``DECIM`` 36, recorded in
``37_recommended_configuration.rst``.
Rows 38a and 38b come from one ``make -j 4 signoff`` at commit af969bc from a
clean clone into an empty build folder, with the lock beside it. Every
database and netlist equals run 36's, each GDS and SPEF but for its dates.
The lane is SIGNOFF PASS and the chip OPEN on its two listed rows alone,
with ``record`` passing at both levels (record 38).
Rows 39a and 39b come from a build from an empty folder at commit b0d6f17,
with the chip's core rings 5 um apart and the chip's own TopMetal2 deck in
its ``drc`` check (record 39). The lane is SIGNOFF PASS and the chip OPEN on
its two listed rows alone. The kit's deck count of 39b includes the own
deck.
