===================================================
Run 16: Clean Build, Chip Tree Balance and Chip ECO
===================================================

1 Run
=====

Both levels were built by ``make`` in a fresh clone with an empty build
folder, then ``make signoff`` ran the sign-off command at each level, the own
checks and flat timing::

    make gds-lane abstract-lane        # at a6b6fef
    make signoff                       # at 5f77538

The lane stages ran at commit a6b6fef. The chip stages through routing ran
under an earlier ``make signoff`` at commit e823de8, which was stopped during
the lane's sign-off when the chip ECO changed. The ``make signoff`` at commit
5f77538 found every stage before the chip ECO current by the content of its
inputs, which those commits do not change, and rebuilt the chip from its ECO
to its GDS before the sign-off runs. Run 15's build was not reused.

2 Changes
=========

The RTL change of this run masks the lanes' soft resets in test mode (review
row C6). Run 15's chip scan shift read every lane cell as 0, because the
soft-reset flops sit in the chip segments and a 1 shifted through them reset
the lane during the shift. The mask is in ``singida_core``.

The chip flow changed as follows.

- The delay chain that brings the chip's flops to the lanes' insertion delay
  is built of ``sg13g2_buf_16`` steps of about 0.1 ns instead of one
  ``sg13g2_dlygate4sd3_1`` of 0.8 ns. Run 15's single step left the chip flops
  1.1 ns behind the lanes'.
- The divider flops and the test clock mux's core-clock input join the lane
  branch at the pad, so the divided clock starts one flop delay after the pad
  instead of at the end of the core tree.
- Setup repair no longer clones gates. Run 15's repair had cloned the
  divider's buffer and the test clock mux, and the 11 output-bus registers
  behind the clones took no SDC clock.
- The chip has an ECO stage on the routed database (``flow/chip/eco.tcl``),
  which repairs capacitance, slew and setup on the global-route guides and
  routes again. The first version used the resizer's placement estimate and
  found none of the capacitance misses, and its setup margin of 0.1 ns left
  sign-off's -0.53 ns.
- Hold buffers get their nets repaired for slew and capacitance.
- Global route keeps 0.4 of Metal2 and 0.1 of Metal4 to TopMetal1 back
  (0.5 and 0.15 before), since the byte packer's 50 um east strip sent one
  net into the pad ring (overflow 54).
- The pad straps' TopVia2 arrays keep 1.6 um from the grid generator's own
  vias, and GatPoly fill keeps 1.1 um from NWell and nBuLay.

The sign-off configuration lists the SPI frame flops' direct reset from
``rst_n`` as a crossing of its own, takes the supply feed points from the
grid report, holds the lanes' scan inputs as the RTL ties them in the
equivalence checks, and bounds the lock pads by four core periods
(``doc/interface.rst``, section 6.5).

3 Lane
======

The lane's sign-off gave the same figures as run 15, to the last digit: setup
+0.207 ns at the slow corner, hold +0.042 ns at the fast corner, 17.67 mW at
full load, 23,654 placed cells and IR drop 0.053%. It ends SIGNOFF OPEN with
only the mutant draw open, 23 of 30 with the bench of this run. The bench of
commit bfeda31 catches 26 of 30 (section 6).

4 Chip
======

The chip ends SIGNOFF FAIL, with fewer misses than run 15. Its sign-off gave
the following against run 15.

==========================================  ====================  ====================
Item                                        Run 15                Run 16
==========================================  ====================  ====================
setup, slow corner, func                    -1.149 ns, 28 ends    -0.356 ns, 7 ends
lock outputs                                -3.676 ns             pass (four periods)
hold, every mode and corner                 pass                  pass, +0.109 ns
registers without an SDC clock              11                    0
reset crossing through spi_cs_n             fail                  pass (listed)
equivalence, lane scan inputs               6 macro inputs        pass
IR drop, VDD / VSS                          pass / not analysed   1.06% / 0.31%
slew, capacitance (pins, slow corner)       4, 7                  2, 1
port-register skew, clk_div                 pass                  1.282 ns, fail
antennas, LVS, gate-level simulation        pass                  pass
kit deck, counted markers                   not finished          412
TopVia2 markers                             879                   386
front-end markers (GatPoly fill)            64                    0
standard-cell area after placement          38,021 um2            37,556 um2
==========================================  ====================  ====================

The remaining setup miss starts at ``u_core.u_byte_packer.run_previous[1]``,
whose cone still holds hold buffers of the lane output paths. The two slew
pins are the soft-reset gate ``_1543_`` that drives lane 2's ``rst_n`` pin and
its diode, and the capacitance pin is a repair buffer at 347.7 fF.

The port-register skew of the ADC capture registers is new. They sit behind
one clock gate and span the west and south strips, and the long-wire buffers
that ``repair_clock_nets`` adds after the tree leave ``adc_q_div[11]`` 1.28 ns
after the mean (limit 1.04 ns). The tree of this run was built on a placement
that the new constraints changed, while run 15's tree stayed inside the
limit.

The kit deck counts 412 markers. The TopVia2 and four TopMetal2 markers sit
at the east and west VSS pads, where the straps' vias onto the pad's band
meet the vias of the ring's own pad connection. The keep-out of this run
covers the strap-to-ring vias only, which cleared the north and south pads.
The rest are density: GatPoly at 10.5% and Metal2 at 30.7% over the whole
die, against 15% and 35%, and 20 local 800 um windows of Metal2 to Metal5
below 25%. The deck's Metal2 to Metal5 minimum-area markers (2,321) are not
counted by the sign-off, and 710 recommended pad-exit markers lie inside the
bond pads and I/O cells.

5 Own Checks and Flat Timing
============================

The own checks ran on the final netlists and databases.

====================================  ======================  ========
Check                                 Figure                  Result
====================================  ======================  ========
reset, lane and chip                  no output X or Z        pass
scan shift, lane (2 chains)           2,878 cells correct     pass
scan shift, chip (6 chains)           9,049 cells correct     pass
scan enables, lane and chip           every SCE from scan_en  pass
idle over full load                   3.6%                    pass
one lane over full load               37.6%                   pass
shared over one lane                  0.13                    pass
SRAMs enabled at idle, one lane       0, only lane 0's        pass
flops behind clock gates              99.0%                   pass
lane port-register skew               within 0.300 ns         pass
chip utilization                      53.5%                   pass
lane free-area density                65.5%                   fail
chip cells in their strips            1 outside               fail
====================================  ======================  ========

The cell outside its strip is the divided clock's test mux, which the tree
moved south of the north strip. The floorplan check in ``make signoff`` also
failed on the pending row of the projected utilization, which it judged on the
routed chip, where it does not apply. The check now names the projection
apart (commit 738afee) and gives the figures above.

Flat timing (``make flat-timing``) read both levels' final netlists and
sign-off parasitics into one session a mode and corner::

    flat func     slow  setup across lanes: worst   -2.165 ns, 1026 of 2003 paths failing
    flat func     slow  hold  across lanes: worst    0.604 ns,    0 of 2000 paths failing
    flat func     fast  setup across lanes: worst    2.730 ns,    0 of 2003 paths failing
    flat shift    slow  setup across lanes: worst   16.374 ns,    0 of 1006 paths failing

The worst failing paths, the five that the report prints, run from the
chip's soft-reset flop of lane 2 through the masking gate into lane 2's
``rst_n`` pin and its chain of ``sg13g2_buf_1`` fanout buffers, as recovery
checks at the lane's flops. The gate (``sg13g2_o21ai_1``) takes 3.83 ns into
the pin, and the lane's chain another 4.5 ns. The chip's own sign-off, timed
on the lane's Liberty view, passes recovery at the same pins, so the view
understates this path. The other failing paths were not read one by one.
bist mode gives the same figures as func,
capture those of shift, and hold passes in every mode.

6 Bench of Commit bfeda31
=========================

The testbench gained checks for register shadows, exact BIST results of
skipped and reset lanes, a lane restarted after the idle window, every lane
register's reset value, and a second lane running lane 2's configuration in
the mid-rate run (``doc/testbench.rst``, section 8). With it the mutant draw
catches 26 of 30 at the lane and 23 of 30 at the chip::

    signoff run signoff/lane.toml --only design,bench,mutants -j 4
    signoff run signoff/chip.toml --only design,bench,mutants -j 4

The same bench passes the gate-level runs on run 16's final netlists at both
levels (``--only design,bench,gatesim`` at commit b91fc8b, 24 of 24 items at
each level). The whole sign-off runs above used the bench of commit 5f77538.

7 Open
======

The chip's setup, slew, capacitance, port skew, DRC and mutant misses are in
``signoff/pending``. The next chip run should drive each lane's ``rst_n`` from
a buffer beside the pin, which clears the slew pins and most of the flat
recovery miss, keep the strap vias clear of the ring's pad connection at the
east and west VSS pads, and balance the ADC capture gate's subtree. The chip's
``tool:`` row (pad nets on TopMetal2 at the bond pads) failed again in this
run. The lane's free-area density stays above 60%, because the 53% core
utilization sets the band.
