======================================
Run 08: Slot decodes of the lane units
======================================

1 Symptom
=========

After run 06 the lane met setup at placement but not after global route. The
control run below repeats ``make groute-lane timing-lane`` on the RTL of
44ebe3f (slow corner, 5% derate, 0.26 ns setup uncertainty, ideal clocks). It
reads WNS -0.612 ns and TNS -25.93 ns after global route. Of the 117 failing
endpoints, 115 lie in the CIC and the resampler multiplier and two in the
Viterbi decisions (-0.06 ns)::

    Startpoint: slot_cic[1]$_DFF_PN0_
    Endpoint: u_cic.comb_i[35]$_DFF_PN0_
         8    0.114    0.368    0.515    0.515 ^ slot_cic[1]$_DFF_PN0_/Q (sg13g2_dfrbpq_2)
         8    0.099    0.176    0.408    0.923 ^ fanout1063/X (sg13g2_buf_4)
       ...
         8    0.074    0.387    0.499    3.998 v fanout371/X (sg13g2_buf_1)
         2    0.013    0.276    0.377    4.375 ^ _26664_/Y (sg13g2_o21ai_1)
       ...
                                        -0.612   slack (VIOLATED)

A second control run gave the same figures to the picosecond, so the flow is
repeatable and a difference between the runs below comes from the RTL.

2 Cause
=======

The CIC decodes ``stage = slot + 2`` and the resampler and matched filter
decode ``slot`` combinationally. Each decode drives the selects of wide
multiplexers, about 200 bits in the CIC, ahead of a 37-bit adder or a 16 x 8
multiplier. Decode and buffer tree took 4.0 ns of the CIC path above and 4.1 ns
ahead of the resampler multiplier. Registering a decode a cycle ahead needs the
next slot, which the counter takes from ``smp_valid``, and the three units did
not have that input.

3 Fix
=====

``cic``, ``resampler`` and ``matched_filter`` now take ``smp_valid``. Each
forms the next slot by the counter's own rule (1 after a strobe, else
``slot + 1``) and registers its decode one-hot, reset to the decode of slot 0,
so the registers equal the decode of ``slot`` in every cycle. The changes were
made in the steps below.

====  ========  ==================================================================
Run   Commit    Change
====  ========  ==================================================================
1     72aaafc   CIC stage registered one-hot, one copy per register bank and
                channel; resampler slot one-hot, with its own copy for the
                operand selects
2     -         CIC copies split into current-value, addend and delay selects;
                resampler operands registered a cycle ahead from the capture
                registers' next values
3     -         CIC comb load prepared a cycle ahead; ``smp_valid`` made the last
                select of every next-slot decode; matched filter slot registered
                one-hot, with copies for the tap and I or Q selects
4     13cb794   ``run`` in the CIC and resampler no longer holds ``start``,
                because every register that uses it clears on ``start`` first
5     30c9d89   resampler operand step without a strobe kept as a net of its
                own, so that ``smp_valid`` stays the last select
6     -         first product of a resampler sum bypasses the accumulator adder,
                not taken
====  ========  ==================================================================

Runs 2 and 3 were made on working trees that were not committed. The RTL of
run 4 differs from 13cb794 only in comments and blank lines. In run 2 the placed timing failed
by 0.082 ns on the path from ``lane_ctrl``'s ``start`` register through
``run`` and the CIC's integrate and decimate logic to the comb selects. In run
3 the worst path after global route ran from ``start`` through ``run`` into the
resampler's sample count (-0.185 ns). Runs 3 and 4 removed both. In run 4 the
worst path came from the ``smp_valid`` port, which arrives at 40% of the
period, through five gate levels that synthesis had built from the strobe and
the slot decode into the resampler's operand selects (+0.071 ns). Run 5 keeps
the strobe-free step as a net, which leaves one select after the strobe.

Run 6 took ``product_load`` off the resampler accumulator's adder input and
gained 0.087 ns after global route. Its placement moved the CIC's stage
registers, and the NAND3 that feeds seven of them from ``smp_valid`` then
drove 0.117 pF with a 1.6 ns slew, so the placed timing failed by 0.004 ns.
Run 6 was therefore not taken, and 30c9d89 (run 5) is the result.

4 Results
=========

The figures of the control and of each run are listed below. Cells are the
synthesis count with the three SRAMs. Area is the placed standard-cell area.

=========================  =========  ========  ========  ========  ========  ========  ========
Figure                     Control    Run 1     Run 2     Run 3     Run 4     Run 5     Run 6
=========================  =========  ========  ========  ========  ========  ========  ========
cells, synthesis           20,903     20,570    20,172    20,283    20,141    20,163    20,215
area (um2)                 308,751    307,900   307,330   308,243   307,488   307,869   308,729
WNS at placement (ns)      -0.150     +0.073    -0.082    -0.095    +0.059    +0.282    -0.004
TNS at placement (ns)      -0.244     0         -0.530    -0.294    0         0         -0.012
WNS after global route     -0.612     +0.046    +0.176    -0.185    +0.071    +0.347    +0.434
TNS after global route     -25.93     0         0         -0.185    0         0         0
=========================  =========  ========  ========  ========  ========  ========  ========

The groups that failed in the control are compared with run 5 below, each by
its worst endpoint after global route.

==================================  =======  =======
Group                               Control  Run 5
==================================  =======  =======
CIC ``comb_i``, ``comb_q``          -0.612   +0.529
CIC ``integrator_i``                -0.603   +1.410
CIC ``integrator_q``                -0.249   +0.929
resampler ``partial_high``          -0.436   +1.993
matched filter ``mul_sample``       +0.493   +2.008
==================================  =======  =======

In run 5 the worst path runs from the resampler's ``product_load`` register
into its Q accumulator (+0.347 ns), then from ``active`` into the CIC comb
selects (+0.529 ns) and from the mixer's slot copy into its multiplier
(+0.662 ns). Placed, the lane has 21,177 standard cells against 21,666 in the
control. The shift and capture modes have +19.387 ns against +18.803 ns, and
the BIST mode equals the functional mode as before. Hold at placement stays at
-0.638 ns on the SRAM data pins (-0.639 ns in the control), with ideal clocks.
The electrical report lists 121 slew violations against 144 in the control,
all on SRAM macro pins (``A_BM``, ``A_BIST_BM``, ``A_BIST_DIN``, ``A_BIST_EN``
and ``A_DLY``), as in the control.

5 Checks
========

``scripts/prove_slot_decodes.sh`` proves the three units of the working tree
equivalent to those of 44ebe3f with Yosys ``equiv_induct``, each behind a slot
counter that loads and counts like ``lane_ctrl``'s. On 30c9d89 it proves 990,
630 and 871 ``$equiv`` cells. The four nets named in its blacklist (``run``,
``integrate``, ``begin_output`` and ``operand_valid``) changed meaning on
purpose and are left out of the name matching. Every register and output is
still matched. With ``--mutant`` it swaps one slot in one decode of each unit,
and all three proofs then fail (520, 50 and 16 unproven cells).

On 30c9d89 the front bench (``tests/unit/front/run_front.py``), the back bench
(``tests/unit/back/run.sh``), the lane unit tests and lint
(``tests/unit/lane/run.sh``) and the back-lane comparison
(``tests/unit/lane/back_lane_run.sh``) pass. The back-lane traces and
comparisons equal those of 44ebe3f file for file. All eleven chip-bench logs of
``signoff run signoff/chip.toml --only bench`` equal those of 44ebe3f apart
from paths and Verilator's run-time lines, with ``bits_per_kcycle`` 52.11 in
both. The three reset runs listed in ``signoff/pending`` fail in the same way
with both.

The back-end testbench ties the matched filter's ``smp_valid`` low, because
its slot counter never reloads. That counter also runs during reset, so in the
first cycle after reset the filter's decode registers hold slot 0 while
``slot`` may differ. The filter is idle then, and every output matches the
model.

6 Not checked
=============

Only setup was judged. Hold waits for the clock tree. There is no scan, clock
tree or detailed route, so the slack after those steps is not known. The fast
and typical corners were not run. The proof covers the three units, not the
lane as a whole.
