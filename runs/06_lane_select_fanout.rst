=============================================
Run 06: Select fanout in the lane after route
=============================================

1 Symptom
=========

The lane placed at WNS -0.213 ns, but with global-route parasitics
(``make groute-lane``, slow corner, 5% derate, 0.26 ns uncertainty, ideal
clocks) it read WNS -0.902 ns and TNS -80.4 ns, against -0.43 ns allowed. The
worst paths run from the Viterbi step register into the path metrics::

    Startpoint: u_viterbi.acs_step[2]$_DFFE_PN0P_
    Endpoint: u_viterbi.metric[51]$_DFF_PN0_
         4    0.069    0.437    0.555    0.555 ^ u_viterbi.acs_step[2]$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)
         2    0.013    0.144    0.208    0.763 v _32339_/Y (sg13g2_nand2_2)
         5    0.051    0.143    0.270    1.033 v fanout511/X (sg13g2_buf_2)
       ...
         8    0.039    0.254    0.360    3.807 ^ fanout362/X (sg13g2_buf_1)
                                        -0.902   slack (VIOLATED)

The next groups start at the frame slot register of ``lane_ctrl``
(``slot[0]``) and end in the resampler multiplier (-0.658 ns), the CIC combs
and integrators (-0.562 ns), the mixer (-0.446 ns), the resampler accumulators
(-0.328 ns) and the NCO (-0.312 ns).

2 Cause
=======

In the Viterbi detector the decodes ``newest`` and ``previous`` of the step
register select every operand bit of both candidates, 74 select bits and 42
inversion bits. Decode and fanout took eight small buffers and two NAND gates,
3.25 ns of the path, before the 20-bit add and compare.

The lane has a single slot register. After flattening, the NCO, mixer, CIC,
resampler and matched filter shared it and its decode gates, so one buffer
tree fed the selects of all five units ahead of their adders and
multipliers.

3 Fix
=====

Run 1 changed two files, ``rtl/lane/viterbi.sv`` and
``rtl/lane/demod_lane.sv``:

* ``viterbi.sv``: the next step is computed once, and ``newest`` and
  ``previous`` are registered from it one cycle ahead, one copy per operand
  (old metric and branch, even and odd candidate), six flops in all.
* ``demod_lane.sv``: the NCO, mixer, CIC, resampler and matched filter each
  get their own slot counter, loaded and counted like ``lane_ctrl``'s. The
  sample buffer, timing loop, carrier loop and coefficient port keep
  ``lane_ctrl``'s ``slot``. No unit port changed.

Both always blocks carry ``(* keep *)``. Yosys merges equal flops even when
the signal carries ``keep``. A vector of copies written in one statement also
loses its bits. It keeps every separately named flop of a block that carries
``keep``.
The synthesized netlist (``build/lane/synth.v``) holds all ten slot-copy flops
and all six Viterbi decode flops.

Run 2 also changed ``rtl/lane/resampler.sv``: each channel's accumulator has
its own adder, so the slot decode only chooses which register is written and
no longer selects the adder input. This costs about 170 cells.

Yosys ``equiv_make``/``equiv_induct`` proves the new ``viterbi`` and
``resampler`` equivalent to the committed ones (420 and 430 ``$equiv`` cells,
all proven).

4 Results
=========

Runs 1 and 2 were made on a working tree that also held the matched-filter
change committed since. The mixer change committed with it is in none of the flow runs.
The control is a flow run on the RTL as committed before those changes, plus
this run's three files. Cells are the synthesis count (with the three SRAMs)
and the placed standard cells. Global route adds no cells.

=========================  ========  ========  ========  =======
Figure                     Before    Run 1     Run 2     Control
=========================  ========  ========  ========  =======
cells, synthesis           20,502    20,701    20,957    20,885
cells, placed and routed   21,279    21,338    21,745    21,643
WNS at placement (ns)      -0.213    -0.127    -0.176    -0.236
TNS at placement (ns)      -3.141    -0.428    -1.122    -0.857
WNS after global route     -0.902    -0.605    -0.607    -0.721
TNS after global route     -80.41    -17.14    -26.00    -16.67
=========================  ========  ========  ========  =======

After global route the Viterbi metric paths have +0.023 ns of slack, and the
mixer, NCO and resampler accumulator groups no longer fail. Every remaining
failure starts at a slot copy and stays inside one unit. From the run 2
report::

    Startpoint: slot_resampler[0]$_DFF_PN0_
    Endpoint: u_resampler.partial_high[23]$_DFF_PN0_
         4    0.042    0.273    0.286    0.548 ^ fanout1077/X (sg13g2_buf_1)
       ...
         8    0.059    0.381    0.385    4.399 ^ fanout142/X (sg13g2_buf_1)
                                        -0.607   slack (VIOLATED)

In run 2 the worst groups are resampler multiplier (-0.607 ns), CIC
``comb_i`` (-0.603 ns) and integrators (-0.543 ns) and matched filter
``mul_sample`` (-0.489 ns). Between runs and the control each group moves by
0.1 to 0.45 ns, so a difference that small shows no trend. The
matched-filter paths had +0.914 ns before. They were riding on the large
buffers that repair had put on the shared slot net for the CIC. With its own
copy they fail by 0.16 to 0.61 ns.

Inside the CIC each stage decode still has 200 to 250 loads, and inside the
resampler the operand selects take about 4 ns before the multiplier.
``repair_timing`` closes these paths at placement (+0.018 and +0.008 ns before
legalization in runs 1 and 2), but legalization and global route then cost
about 0.5 ns. Registering these decodes a cycle ahead inside a unit needs the
next slot, which needs ``smp_valid``. ``cic``, ``resampler`` and
``matched_filter`` do not have that input, so the fix changes their ports and
the unit benches that instantiate them. No third run was made, because without that port change no
further register replication is possible.

5 Checks
========

These checks ran on the committed RTL plus this run's three files. The lane
unit tests and lint (``tests/unit/lane/run.sh``), the front bench
(``tests/unit/front/run_front.py``), the back bench
(``tests/unit/back/run.sh``) and the back-lane comparison
(``tests/unit/lane/back_lane_run.sh``) pass. All eleven chip-bench logs
(``scripts/run_bench.sh``) equal those of the committed RTL apart from
Verilator's run-time lines, with ``bits_per_kcycle`` 52.110 in both. Three
reset runs (``reset_chip`` seed 1, ``reset_soft`` seeds 2 and 5) fail in the
same way with and without the three files. On the tree before the latest bench
change all nine runs then listed passed with the three files, with the
committed figures (``bits_per_kcycle`` 52.090).

6 Not checked
=============

Only the functional mode's setup timing was checked, after placement and
global route. Hold and the shift, BIST and capture modes were not checked.
There is no clock tree, no detailed route and no scan. The equivalence of
``demod_lane`` with its slot copies was shown by simulation only, not by a
proof.
