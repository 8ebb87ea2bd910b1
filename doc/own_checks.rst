.. =============================================================================
   own_checks.rst
   Project checks beside the sign-off command
   =============================================================================

============================
Singida-DEMOD Project Checks
============================

1 Design
========

Six checks of the project stand beside the sign-off command, which does not
measure them. Each is a short script under ``scripts/own`` with a make target
in ``flow/own.mk``. It reads the netlists or databases that the flow writes,
prints the files that it read and its figures, and exits non-zero when its
target is missed. A missing file, an unparsed report or a design without the
structure that the check needs (no clock tree, no chain) also fails the check,
so a check never passes without having run. ``make own`` runs all six.

The checks are listed in the following table.

=================  ==========================================================  ====================================
Check        Planted fault                                               Failure expected
===========  ==========================================================  ====================================
reset        lane ``bit_data`` flop with ``RESET_B`` tied high           ``bit_data first unknown``
scan         sample lane with the scan input of one cell tied low        ``1 of 2 chains do not shift``
scan         sample lane description with two cells of a chain swapped   ``off the described order``
scan         sample chip description with its two lane segments swapped  ``off the described order``
gating       every clock gate of both netlists made a buffer             ``of flops behind a clock gate``
power        the same netlists, with the stored trace                    ``missed: idle over full load``
density      placed lane with a blockage over a fifth of its core        ``FAIL  floorplan_lane/density``
utilization  placed chip without a lane database                         ``FAIL  floorplan_chip/utilization``
skew         trial tree with the ``lock`` register on the clock root     ``from the mean, over``
===========  ==========================================================  ====================================

The scan check runs on two small scan netlists in ``tests/cases`` with their
descriptions, until the scan stages write their own. ``scan_sample.v`` stands
for a lane, with a clock gate and a lockup latch, and ``scan_sample_chip.v``
places it under ``u_core.u_lane0`` behind two chip segments with lockup
latches. The skew check runs on a trial tree that ``scripts/own/skew_trial_tree.tcl``
builds with stock settings on a copy of the placed lane
(``build/own/trial/7_cts.odb``), until the lane flow builds its tree.

9 Results
=========

The figures of run 08 are given below. They come from the synthesized
netlists and the placed databases, so every power figure is an estimate. The
skew was read on the trial tree, because the lane flow has no tree yet, and no
scan netlist of the design exists yet.

===================================  ===============================  ===================
Figure                               Measured                         Limit
===================================  ===============================  ===================
outputs X or Z after reset           0 of 9 (lane), 0 of 7 (chip)     none
idle over full load                  0.008                            at most 0.15
one lane over full load              0.349                            at most 0.45
S / L                                0.044                            below 0.64
SRAMs enabled at idle                none                             none
SRAMs enabled at one-lane load       the three of ``u_lane0``         ``u_lane0`` only
flops behind a clock gate            8,733 of 8,824 (99.0%)           at least 90%
core utilization                     54.3% (45.3% as placed)          53% +- 1.5%
lane free-area density               53.0%                            at most 60%
port-register skew, trial tree       0.293 ns slow, 0.143 ns fast     300 ps from mean
scan shift, sample netlists          4 chains of 5 and 7 cells shift  every chain
===================================  ===============================  ===================
