=================================================
Run 15: Both Levels from the Frozen RTL to GDS
=================================================

1 Run
=====

The RTL of commit 21fdac8 (the slot decodes of run 08, the lock-detector clear
and the test-mode bench run) was taken through the whole flow with the lane
scripts of runs 11 and 12 and the chip scripts of runs 13 and 14, in one build
folder at commit d8a7cfc::

    make gds-lane abstract-lane gds-chip
    signoff run signoff/lane.toml --record -j 4 --out build/signoff/lane
    signoff run signoff/chip.toml --record -j 6 --out build/signoff/chip
    make -k own RESET_*_NETLIST=build/*/final.v POWER_*_NETLIST=build/*/final.v \
        POWER_CHIP_SPEF=build/chip/final.spef FLOORPLAN_*_DB=build/*/final.odb \
        SKEW_DB=build/lane/final.odb

The lane stages before the scan chains were reused from a build of commit
fa070fb with the same RTL and scripts. This is the first chip run on the
routed lane's views and GDS.

2 Lane
======

The lane ends SIGNOFF OPEN. Every check passes except the mutant draw, which
is listed::

    PASS  slack        84 of 84 items passed
    PASS  electrical   37 of 37 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF OPEN lane (not signed off): 26 passed; open: mutants

====================================  ===========
Figure                                Run 15
====================================  ===========
setup WNS, slow corner, func          +0.207 ns
hold WNS, fast corner                 +0.042 ns
shift and capture setup, slow         +19.0 ns
clock latency, slow                   1.81 ns
port-register skew, slow              0.353 ns
IR drop, VDD / VSS                    0.053% / 0.047%
power, full-load window, typical      17.67 mW
standard-cell area                    387,240 um2
placed cells                          23,654
router and deck DRC                   0 / 0
====================================  ===========

3 Chip
======

With the routed lane's views, the chip's hold, recovery, clock port skew,
gate-level simulation, LVS and coverage now pass where run 14 failed. The
global route met no overflow and the router left no violation. The misses
are listed in ``signoff/pending`` with their figures. The main ones are the
lock outputs (-3.676 ns, a 4 mA pad into the 10 pF board load), a setup miss
of -1.149 ns from the byte packer into a clock gate's enable, 11 output-bus
registers whose clock the SDC does not name, slew and capacitance on 11 pins,
and a VSS feed point that no longer lies on a wire. When this record was
written, the kit deck had finished all but one part, with 1,595 markers in the
back end, 64 in the front end, 22 in density, 2,322 in one extra rule set and
none in the wells. The well markers of run 14 came from the placed-lane
stand-in and are gone. The chip's mutant draw caught 21 of 30, as at commit
21fdac8.

4 Own Checks
============

The own checks on the final netlists and databases gave the following.

====================================  ====================  ========
Check                                 Figure                Result
====================================  ====================  ========
reset, lane and chip                  no output X or Z      pass
scan shift, lane (2 chains)           2,878 cells correct   pass
scan shift, chip (6 chains)           about half off order  fail
idle over full load                   4.2%                  pass
one lane over full load               37.9%                 pass
shared over one lane                  0.14                  pass
SRAMs enabled at idle, one lane       0, only lane 0's      pass
flops behind clock gates              99.0%                 pass
port-register skew, slow and fast     within 0.300 ns       pass
chip utilization                      53.5%                 pass
lane free-area density                65.5%                 fail
chip cells in their strips            4 outside             fail
====================================  ====================  ========

The chip's scan shift reads about half of each chain's cells out of order
inside the lane segments, while the same lane chains shift correctly at the
lane level. The cause was not found in this run. Flat timing across the
levels (``make flat-timing``) was not run.
