.. =============================================================================
   38_one_pass_rebuild.rst
   One-pass rebuild of revision 2.0 from an empty folder
   =============================================================================

=============================================
Run 38: Revision 2.0 Rebuilt in a Single Pass
=============================================

Run 36 built revision 2.0 in three passes while the flow was corrected, so
no single ``make`` had built and judged it from nothing. Run 38 ran ``make
-j 4 signoff`` once, at commit af969bc, in a clean clone with an empty
build folder and the specification lock beside it, on this machine (15
cores, 47 GB). Commit af969bc changes no input of any flow stage from
release 2.0, and its bench differs from release 2.0's only in the low_rate
case's configuration words (record 37). The command ended without an error
in 3 hours 12 minutes.

1 Steps
=======

The steps are listed below with the times from the files' dates.

=================================================  ============  =======
Step                                               From, to      Minutes
=================================================  ============  =======
lane, synthesis to GDS and timing views            22:39, 23:08  29
chip, synthesis to the sizing and final stages     23:08, 23:48  40
chip GDS, seal ring and fill                       23:48, 00:19  31
lane sign-off, beside the chip (``-j 4``)          23:08, 23:54  46
antenna deck, gate-level bench, probe faults       00:19, 00:58  39
chip sign-off                                      00:19, 01:28  69
own checks (``own-final``) and flat timing         01:28, 01:51  23
=================================================  ============  =======

2 Databases
===========

Of the 64 databases, netlists, DEF, LEF, Liberty and SPEF files in the
lane and chip build folders, 42 equal run 36's byte for byte, among them
every database and netlist of both levels and the lane's timing views and
LEF. The other 22 are the SPEF files, which differ only in their ``*DATE``
line. Each GDS equals run 36's in every record but the dates of its library
and structure headers (315 dated records in the lane's, 292 in the chip's),
compared by a one-off script that hashed every other GDS record and was not
kept.

3 Sign-Off
==========

Both sign-off runs read the same figures as run 36. They are listed below.

===================================  =========================  =========================
Figure                               Lane                       Chip
===================================  =========================  =========================
verdict                              SIGNOFF PASS, 29 checks    SIGNOFF OPEN, 30 passed
setup, slow corner                   +0.131 ns                  +0.046 ns
hold                                 +0.051 ns                  +0.038 ns
power, workload, typical corner      17.740 mW                  65.811 mW
synthesized cells                    20,446                     1,610
mutants                              26 of 30                   23 of 30 (listed row)
gate-level simulation                24 of 24                   24 of 24
record                               21 of 21                   22 of 22
DRC                                  1,350 s, clean             4,048 s, clean
===================================  =========================  =========================

The chip is open on its two listed rows alone: ``chip:mutants:all`` (the
same survivors 2, 6, 9, 15, 19, 27 and 31) and the ``tool:`` row
``chip:routing:top_layer``, which flagged the same 48 pad nets again. The
chip's bench and gate-level simulation ran the low_rate case at ``DECIM``
36 for the first time in a sign-off, and passed.

Beside the chip, the stricter antenna deck found no marker, the gate-level
bench passed its twelve runs, and the four probe faults were caught. The
own checks all passed with their self-tests failing as planted, with the
figures of run 36 (idle power 8.2% and one lane 39.9% at gate level, IR
drop 0.051% and 0.442%, 0.617% at 1.25 times full load, lane 0 17.762 mW
in the breakdown, scan shift of 2,911 and 9,162 cells). Flat timing passed
in every mode and corner, with the whole chip at setup +0.013 ns and hold
+0.038 ns.

4 Not Run
=========

The hand-off views, the pinout table and the pictures were not written
again, because the databases they read equal run 36's. The chip's release
run was not made.
