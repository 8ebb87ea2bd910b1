==================================================
Run 10: First run of the project's own checks
==================================================

1 Run
=====

The six checks of the project checks document were run with the scripts of
commit 8aa1ccc on the synthesized netlists (``make synth-lane synth-chip``)
and the placed databases (``make place-lane abstract-lane place-chip``) of
the RTL and flow at 44ebe3f, with ``make own-reset own-power own-gating
own-floorplan`` and ``make own-selftest``. The later commits of the scripts
changed no figure.
``make own-scan`` and ``make own-skew`` failed as they must, because the flow
writes no scan netlist and no lane clock tree yet::

    SCAN SHIFT FAIL: missing input build/lane/scan_chains.json
    PORT SKEW FAIL: no database build/lane/7_cts.odb

The skew check was run instead on a trial tree built with stock settings on a
copy of the placed lane (``build/own/trial/7_cts.odb``).

2 Unmatched Flops in the Power Trace
====================================

The first power run matched only 5,896 of 8,824 flops to the RTL trace and
stopped on the 95% rule. Synthesis numbers the bits of an unpacked array
through all its elements (``bit_count[3]`` is bit 0 of element 1), while the
VCD lists each element on its own. The script now walks the elements in index
order.

That left six flops unmatched, the kit flops that the RTL places by hand in
the reset and frame-done synchronizers. OpenSTA then propagated an activity to
their outputs from their inputs, and the lane reset nets seemed to toggle at
11.5 MHz in every window. Each lane that was off drew 5.1 mW through the
``RESET_B`` pins of its flops, and idle power came out at 14.6% of full load,
just under its limit. These flops now take the activity of their model's
``Q``. The figures before and after are compared below.

==============================  ===================  ==================  ===========
Figure                          arrays not resolved  synchronizers not   all matched
                                                     matched
==============================  ===================  ==================  ===========
flops matched                   5,896 (66.8%)        8,818 (99.9%)       8,824
full load, standard cells (mW)  not reported         114.080             102.997
one lane (mW)                   not reported         50.139              35.936
idle (mW)                       not reported         16.679              0.783
idle over full load             not reported         0.146               0.008
one lane over full load         not reported         0.440               0.349
==============================  ===================  ==================  ===========

3 Figures
=========

The power run reports the following lines::

    window      cells mW shared mW lane 0 mW lane 1 mW lane 2 mW  SRAM mW  pads mW
    full_load    102.997     1.473    34.800    33.547    33.177    1.457    1.489
    one_lane      35.936     1.012    34.850     0.037     0.037    0.763    1.420
    idle           0.783     0.712     0.023     0.023     0.023    0.416    1.417
    POWER PASS: idle 0.8%, one lane 34.9% of full load, shared over lane 0.04

The same trace was also read with other netlists, to try the inputs that the
later stages will give. The figures are compared below.

=========================================  =========  =====  ========  =====
Netlists read                              Full load  Idle   One lane  S / L
                                           (mW)       ratio  ratio
=========================================  =========  =====  ========  =====
synthesized, no parasitics                 102.997    0.008  0.349     0.044
placed, with placement SPEF                112.855    0.007  0.348     0.049
placed chip, lane of the trial tree        109.972    0.007  0.348     0.023
=========================================  =========  =====  ========  =====

The placed netlists and SPEF files were written from the placed databases
with ``estimate_parasitics -placement -spef_file``. Before the lane has a
tree, each chip root gate drives the lane's whole clock net, about 2,800
flops and gates, and that load is counted as shared power. With the trial
tree the gate drives one buffer and the tree is counted in the lane, so
S / L halves. The figure before the tree therefore overstates S / L.

The results of all checks are given below.

==================================  ==================================  ===========
Check                               Result                              Verdict
==================================  ==================================  ===========
reset, lane (soft reset, 8 cycles)  9 outputs known for 200 cycles      pass
reset, chip (200 ns)                7 pad outputs known for 400 cycles  pass
power ratios                        0.008, 0.349, S / L 0.044           pass
SRAM enables                        none at idle, lane 0's only         pass
flops behind a clock gate           8,733 of 8,824 (99.0%)              pass
core utilization                    54.3% (45.3% as placed)             pass
lane free-area density              53.0%                               pass
port-register skew, trial tree      0.293 ns slow, 0.143 ns fast        pass
scan shift, design                  no scan netlist                     fail
port-register skew, lane flow       no clock tree                       fail
==================================  ==================================  ===========

The 91 ungated flops lie in the byte packer (35), the chip registers (18),
registers named at the ``singida_core`` level (18), ``mbist`` (7),
``clock_reset`` (6), the SPI slave (4) and the lane gate-enable flops (3).
Two of them are clocked by the divided clock and the others straight from a
clock pad. On the trial tree the skew check found 228 port registers
(18 launching, 214 capturing). Its worst register lay 0.293 ns from the mean
at the slow corner, 7 ps inside the limit, so the lane flow's own tree needs
care at the port registers.

With the trial tree in place of the placed lane, the floorplan check reads a
lane density of 56.9% and a core utilization of 51.5%, outside the 53% +- 1.5%
window. The trial tree added about 7% of cell area against the 15% that sized
the core for tree and repair. Repair after the tree is still to come, so this
is not yet a result.

4 Scan Shift Speed
==================

A throwaway scan netlist of the full lane (every flop swapped to
``sg13g2_sdfrbpq_1`` and stitched in netlist order into two chains of 1,402
and 1,401 cells) shifted correctly through both chains. With the flop delays
on the kit's specify paths (``iverilog -gspecify``) it took 3 min 43 s.
With the same delay on the flops' output primitives it takes 27 s, so the
script uses primitive delays.

5 Fault Checks
==============

Every planted fault of ``make own-selftest`` made its check fail, with the
lines below::

    RESET SIM FAIL: 1 of 9 lane outputs X or Z after reset
    SCAN SHIFT FAIL: 1 of 2 chains do not shift as described      (cut chain)
    SCAN SHIFT FAIL: 1 of 2 chains do not shift as described      (cells swapped)
    CLOCK GATING FAIL: 0.0% of flops behind a clock gate (at least 90%)
    POWER FAIL: missed: idle over full load, one lane over full load
    FAIL  floorplan_lane/density: free-area density 71.9% (at most 60%)
    FAIL  floorplan_chip/utilization: no lane database given, so the lanes' content is unknown
    PORT SKEW FAIL: a port register lies 1.673 ns from the mean, over 0.300 ns

6 Not Checked
=============

No scan netlist of the design and no lane tree of the flow exist, so the scan
and skew checks have run only on the sample netlist and the trial tree. The
chip-level scan run with lane segments has not run at all. Power rests on an
RTL trace and on OpenSTA's propagation through combinational logic and clock
gate enables, and the synthesized netlists carry no wire load. Every power
figure is therefore an estimate until the routed netlists and SPEF files are
read.
