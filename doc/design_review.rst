.. =============================================================================
   design_review.rst
   Plan findings, fixes and their tests
   =============================================================================

===========================
Singida-DEMOD Design Review
===========================

1 Findings
==========

The plan was checked before design work by working concrete failing cases
through it. Each finding below gives its failing case, the fix that the
specification now carries, and the test or run that checks it. The runs are
recorded in the run table, and the bench runs are described in the testbench
document. A test marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A two-flop reset synchronizer on ``clk_spi`` sees no edges between
       frames. It is released by the first two edges of the first frame after
       reset, and the write bit and address bit 6 are lost.
     - serious
     - No synchronizer in ``clk_spi``. The frame logic is cleared while
       ``rst_n`` is low or ``spi_cs_n`` is high and released by the
       chip-select lead, timed as recovery. The frame-done toggle is outside
       the ``spi_cs_n`` clear.
     - Chip bench runs ``test=spi``, ``test=reset_chip`` and
       ``test=reset_soft``: a write and a read in the first frame after each
       reset, and a frame cut short
   * - R2
     - The lane had no enable input. Under one reading its sequencer never
       left OFF, and under the other it never returned to OFF and kept its
       SRAMs enabled at idle.
     - serious
     - Lane input ``run``, with separate clock and run bits per lane in the
       chip registers. Lane registers are writable whenever the lane clock
       runs.
     - Chip bench runs ``test=workload`` and ``test=lane_control``:
       coefficient load with the lane on and not running, then start, stop
       and restart in mid-traffic
   * - R3
     - With two lanes one lane draws (S + L) / (S + 2L) of full load, at least
       50% against 45%. The sizing rule picked two lanes once a lane passed
       10,800 cells.
     - serious
     - Two lanes excluded. Four lanes only under 7,700 cells a lane with S
       below 0.64 L, otherwise three.
     - Trial synthesis, run 01: 20,537 cells a lane, so ``LANES`` stays 3.
       S / L from the power script (planned)
   * - R4
     - With one multiplier over four slots, the Q half of the first corrected
       mixer output registers at cycle 9 and uses the whole carrier loop
       budget.
     - minor
     - Two 12 x 12 multipliers, one for the I and one for the Q products, so
       both halves register at cycle 7.
     - Assertions in ``nco`` (first three cycles) and ``mixer`` (last four,
       both halves), run in every chip bench run. The latency is 7 cycles
   * - R5
     - The wrapper tied ``B_DLY``, which the single-port SG13G2 SRAMs do not
       have, so it fails to elaborate.
     - minor
     - The wrapper ties ``A_DLY`` high only.
     - ``signoff run --only design,bench``
   * - R6
     - Root gates reached only about 84% of flops, since the 1,000 shared flops
       were ungated. At idle they toggle at 115.2 MHz and draw about 15.6% of
       full load (estimate).
     - serious
     - Shared register banks gated by their enables, about 200 flops left
       ungated, ``adc_capture`` gated while no lane runs.
     - Gated-flop share on the final netlist and idle over full-load power,
       own scripts (planned)
   * - R7
     - With the lanes off the clock gate stays closed, and BIST reports pass
       and done for memories it never reached. With a lane running,
       ``A_BIST_EN`` changes next to an access.
     - serious
     - BIST state entered only from OFF, gate enable includes the BIST select,
       wrapper clock on ``A_MEN`` or ``A_BIST_MEN``, ``A_BIST_EN`` changes with
       both enables low a cycle either side, ``idle`` includes the BIST
       enables.
     - Chip bench run ``test=bist``: BIST with all lanes off and a request
       to a running lane. A planted stuck bit
       (``tests/faults/sram_stuck_bit.patch``) makes it fail
   * - R8
     - A ``bit_valid`` registered high on the edge that enters OFF stays high
       behind the closed gate. The packer then sends a byte with that lane's
       tag every 8 cycles, and the lock pad stays high.
     - serious
     - ``idle`` requires ``bit_valid``, ``lock`` and ``reg_rvalid`` low, and
       the packer takes bits only from a running lane.
     - Chip bench run ``test=lane_control``: a lane stopped in mid-traffic
       sends no byte with its tag after its last bit, and its lock pin stays
       low
   * - R9
     - Stepping the frequency word from 0x0FFFFF to 0x100000 high byte first
       runs the NCO at 0x1FFFFF, 1.8 MHz off, for a frame, and the carrier
       loop slips.
     - serious
     - Multi-byte registers written through a shadow applied on the last
       byte, and multi-byte status captured when its first byte is read.
     - Chip bench runs ``test=lane_control`` (retune of a tracking lane, lock
       holds, no bit error) and ``test=spi`` (shadowed read-back)
   * - R10
     - After a soft reset, five bits of an old byte leave with three new bits
       when the lane runs again.
     - minor
     - The packer clears a lane's partial byte and FIFO when the lane stops or
       is soft-reset.
     - Chip bench run ``test=reset_soft``: soft reset in mid-byte, the next
       byte holds only new bits
   * - R11
     - Lane chains of about 900 flops against shared chains of about 500 break
       the 10% balance. An idle-high ``spi_cs_n`` holds the SPI flops clear
       during shift.
     - serious
     - Six chains, each a sixth of the shared flops stitched ahead of a lane
       chain with a lockup latch at the lane entry. ``test_mode`` bypasses the
       chip-select clear and the reset synchronizers.
     - Chip bench run ``test=test_mode``: the SPI frame logic steps on
       ``clk_core`` with ``spi_cs_n`` high, and a reset clears the output bus
       at once. Scan shift simulation through every chain and the CI
       floorplan and scan check of chain count and lengths
   * - R12
     - The 512x32 read data arrives 6.45 ns after the clock at the slow corner,
       6.77 ns with derate, which leaves 1.35 ns, less than a 32-bit compare
       needs.
     - serious
     - Every SRAM's read data is registered beside the macro and used a cycle
       later.
     - Lane timing after placement in ``func`` and ``bist`` at the slow
       corner, run 04 (-0.213 ns, no SRAM read path among the worst). The
       ``signoff`` timing check is planned
   * - R13
     - With halos of 20 to 40 µm the 1,390 x 383 µm lane band reached 67% to
       77% density.
     - serious
     - A 20 µm halo on pin faces only, and the band set again from trial
       synthesis. The requirement's 53% core utilization now fixes the band
       at 1,668.5 x 464.9 µm, about 66% density after the clock tree
       (estimate), above the 60% aimed at, so routability is judged by
       global-route overflow.
     - Run 04: lane density 52.7% after placement, global route with no
       overflow on any layer
   * - R14
     - The plan's cell ceiling read as the size check's limit, which is 1.5
       times the locked ``cells`` setting.
     - minor
     - The specification states both figures.
     - None needed
   * - C1
     - Scan capture runs with ``test_mode`` 1 and ``scan_en`` 0, which no
       signed-off mode included, so the capture cycle was never timed.
     - serious
     - A ``capture`` mode at both levels, with every domain on the 25 MHz test
       clock and no asynchronous groups, closed at both corners.
     - ``capture`` SDC at both levels. Run 04: setup met after placement at
       the slow corner (lane +19.0 ns, chip +14.5 ns). Hold at both corners
       after the clock tree and the ``signoff`` timing check are planned
   * - C2
     - ``spi_cs_n`` may rise up to 40 ns after the 16th edge and cleared the
       frame's address and data before the core had read them.
     - serious
     - The completed frame's command, address and data are held in registers
       that ``spi_cs_n`` does not clear, stable until the next frame
       completes. Only the bit counter and the partial frame are cleared.
     - Chip bench run ``test=spi``: writes and reads with ``spi_cs_n`` rising
       0 and 40 ns after the 16th edge
   * - C3
     - Clearing ``LANE_ON`` on a running lane never turned it off, because the
       gate stays open until idle and the sequencer leaves TRACK only when
       ``run`` falls.
     - serious
     - Each lane's ``run`` port is ``LANE_ON`` AND ``LANE_RUN``, and the shared
       logic uses the same signal.
     - Chip bench run ``test=lane_control``: ``LANE_ON`` cleared alone on a
       tracking lane, the lane falls silent and its lock pin low
   * - C4
     - A lane started again after a locked session raised its lock pad for
       two core cycles and passed through TRACK for one, because the lock
       detector kept its last verdict until the start pulse.
     - minor
     - The lock detector is cleared whenever the lane is inactive.
     - Every chip bench run that starts a lane: the lock pad must stay low for
       the first 100 symbols of each session. The check failed on the earlier
       RTL in ``test=lane_control``
   * - C5
     - From 2.8% of the workload record's samples (246 of 8,640 lane starts)
       the lane model, and so the lane, locks after more than 600 symbols or
       makes a short bit-error burst after lock, at 8 dB signal-to-noise ratio.
       The timing detector pulls at most 0.002 symbol per symbol and hardly
       at all near half a symbol, so 33 starts hang there without lock. The
       lock detector passes windows with the timing 0.2 to 0.3 symbol off,
       and the first bits after lock were decided in ACQUIRE, so 143 starts
       emit wrong bits among their first 36 and 29 lose lock after one
       window (run 27).
     - moderate
     - Made as a functional ECO to release 1.1: no bits for the first 128
       symbols in TRACK, so that every emitted bit was decided with the
       tracking gains, and ``TGAIN_ACQ`` 0xD2 (timing kick 1/8 CIC sample)
       written at bring-up, since its reset value stays 0xD3 (finding E2).
       In the model this leaves 21 failing starts, 18 of them lanes that
       have no bits yet after 600 symbols (run 28).
     - ``model/acquisition_study.py`` (runs 09, 27 and 28); the ECO bench's
       start of lane 2 at sample 8,487 (finding E4)
   * - C6
     - Each lane's reset is ``rst_core_n`` AND NOT its ``soft_reset`` bit, and
       the ``soft_reset`` flops sit in the chip's scan chains, so shifting a 1
       through them resets a lane in the middle of a shift.
     - serious
     - Test mode masks the soft-reset bits in ``singida_core``
       (``lane_rst_n = rst_core_n & ~(soft_reset & ~test_mode)``). This change
       after the RTL freeze is made for the chip scan shift simulation, which
       read every lane cell of run 15 as 0.
     - ``make own-scan`` on the chip's scan netlist (run 16)
   * - C7
     - Each lane's ``rst_n`` came from a gate (``sg13g2_o21ai_1``), 3.83 ns
       into the pin at the slow corner, and the lane spread it through a
       chain of ``sg13g2_buf_1`` (4.5 ns). Flat timing failed recovery by
       2.165 ns on 1,026 of 2,003 boundary paths while the chip on the lane
       views passed, since the views give one value for a slew-dependent
       path (run 16).
     - serious
     - Each lane's reset is launched from a flop beside its ``rst_n`` pin
       (asserted with the chip reset, released on ``clk_core``), and the
       test-mode select follows the flop, because a flop in the scan chain
       ahead of the select would reset the lane on every 0 shifted through
       it. The lane distributes ``rst_n`` through a placed four-level buffer
       tree, and its views name the checks at ``rst_n`` recovery and
       removal. This change after the RTL freeze takes run 16's flat timing
       report as its reason.
     - ``make flat-timing`` and the chip scan shift simulation (run 17), chip
       bench reset runs
   * - C8
     - The byte packer's strobe cycle held the whole arbiter: run edge, clear,
       candidate, round-robin grant and the 12-to-1 byte select into
       ``stage_data``, 0.356 ns short at the slow corner across a 1,469 µm
       strip (run 16).
     - moderate
     - The grant and its byte are registered in every cycle before the
       strobe. A lane cleared in the strobe cycle loses its turn, and a byte
       completed in the cycle before the strobe waits one frame, which the
       four-byte FIFO absorbs since a lane fills it at most once every 460
       core cycles. This change after the RTL freeze takes run 16's path
       report as its reason.
     - Chip sign-off setup (run 17), chip bench packer runs with a lane
       stopped in the strobe cycle
   * - C9
     - In ``shift`` and ``capture`` the divided tree takes ``clk_core`` at the
       test clock mux, ahead of the divider flop and its buffer, so it ran
       0.82 ns ahead of the other port registers of those modes (run 16).
     - moderate
     - The mux's test input is fed through buffers that match the divider
       flop and its buffer, and the ADC capture registers of both buses are
       grouped on one short gated branch where the two buses meet.
     - Chip sign-off port skew in every mode (run 17)

2 Late-Change Findings
======================

The lane ECO to release 1.1 (bit hold after TRACK entry, recommended
``TGAIN_ACQ`` 0xD2) was checked as a late change before it was made. Each
finding below gives its failing case, the fix and the test or run that covers
it, in the same form as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A release can ship the frozen lane. Every chip consumer read
       ``build/lane``: the GDS merge, the lane views, the chip's design file,
       the hand-off, the gate-level bench and power, the scan shift
       simulation, the chip chain check and flat timing. Chip LVS checks only
       the lane's pins, and the ``levels`` check finds the frozen lane's PASS
       on the same GDS and RTL, so ``make signoff`` would give release 1.1's
       verdict with the fix absent.
     - serious
     - The ECO lane and chip are built in folders of their own
       (``build/lane_eco``, ``build/chip_eco``), every consumer takes them by
       ``LANE_BUILD`` and ``CHIP_BUILD``, and the ECO has its own sign-off
       configurations (``lane_eco``, ``chip_eco``) and design files.
     - ``make own-lane-cell`` compares the lane cell in the chip GDS with the
       ECO lane's GDS, and fails on the chip GDS that holds the frozen lane;
       ``levels`` of ``chip_eco`` on ``lane_eco``'s run; scan and gate-level
       benches on the ECO netlists
   * - E2
     - The reset-value change is wider than it looks. ``TGAIN_ACQ`` bit 0
       (reset 1) is an inverted reset flop, and a reset value of 0 flips it,
       its D cone and its two readers. A patch of the D cone alone keeps the
       0xD3 kick and inverts later writes, and ``equiv`` rejects it.
     - moderate
     - The silicon reset value stays 0xD3. The bring-up writes 0xD2 before
       ``LANE_RUN`` and after every soft reset (integration notes, section
       3.3). Any silicon patch comes from a full resynthesis of the patched
       RTL.
     - ECO bench ``test=spi`` reads back 0xD3 and 0xD2, and
       ``test=workload`` checks the timing kick at both values against the
       model (testbench document, section 9.3); ``equiv`` of ``lane_eco``
   * - E3
     - ``[frozen]`` cannot keep ``logic`` or ``netlist`` on a functional
       change, ``clock_tree`` counts a new flop, ``placement`` counts removed
       fillers, the lane has no spare cells, its reset leaves already drive
       eight pins, and its hold margin at sign-off is +0.012 ns.
     - moderate
     - ``lane_eco`` keeps ports, pins, pin order, outline, the placement of
       every start cell and the clock tree, with the new sink and the removed
       fillers excepted by name. The new flop has a synchronous clear and no
       reset pin load. The ECO stage copies the changed cones into the routed
       lane, places the new cells with every start cell locked, routes the
       changed nets with every other net's wiring held, repairs setup on the
       patched pins, puts a buffer at any endpoint whose hold slack falls
       below the frozen lane's worst, and fails if the lane's hold is below
       the frozen lane's. The new flop stays out of the scan chains, listed
       with its reason and its cost (20 patch cells not tested by scan) in
       ``flow/lane_eco/unscanned.txt``.
     - ``frozen``, ``equiv`` and fast-corner hold of ``lane_eco``; whole-chip
       hold in ``make flat-timing`` on the ECO databases; ``make
       own-floorplan`` on the ECO lane, which traces both chains, checks
       their lengths within 10% and fails on an unscanned flop that the list
       does not name (run 32)
   * - E4
     - The chip bench fails on the fixed lane and cannot show the fix. Lanes
       started from sample 6,196 emit their 96th bit near launch 7,030, after
       the fixed state checks (6,000 to 7,000), so the workload stops before
       its windows, and every run starts a lane on a clean sample.
     - moderate
     - The model's default is the ECO lane, the cases are regenerated into
       ``tests/cases_eco`` with the state checks moved past the hold, and the
       workload run starts lane 2 at sample 8,487 at ``TGAIN_ACQ`` 0xD3.
     - That start fails on release 1.1's RTL (lane 2 bits 43 to 57 of its
       second session) and passes on the ECO (testbench document, section
       9.4); bench, coverage and mutants of ``lane_eco`` and ``chip_eco``
   * - E5
     - Losses of lock below 14 dB remain. One window below ``LOCK_TH``
       leaves TRACK, and at 8 dB the lane lost lock 115 times in 16 runs,
       with an error rate of 2.4e-2 against 3.4e-3 for twice the coherent
       rate, and about 35 times that rate at 10 and 12 dB.
     - moderate
     - Hysteresis on leaving TRACK was tried in the model (two failing
       windows, exit thresholds of 100 and 96) and left out, since every rule
       raised the error rate at 8 dB and sent more bits after the carrier
       ended (specification, section 2.4).
     - ``model/ber_sweep.py`` from 6 to 14 dB with losses and delivered bits,
       ``model/acquisition_study.py`` over all 8,640 starts (run 28)

3 Revision 2.0 Findings
=======================

Revision 2.0 folds the lane ECO of release 1.2 into the RTL and bench, gives
``hold_released`` the lane reset and a place in the scan chains, resets
``TGAIN_ACQ`` to 0xD2 and builds both levels again from synthesis. The plan
was checked before the change was made. Each finding below gives its failing
case, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The lane's mutant bar rests on a new draw, which follows the RTL
       text. Release 1.1's lane caught 26 of 30 and release 1.2's 25, and
       its five survivors sit in RTL that revision 2.0 does not change. A
       draw at 25 without a listed row fails the lane and the chip's
       ``levels`` with it.
     - serious
     - The lane draw runs on the folded RTL before the full build, and each
       survivor is read. A survivor of a class that has not had three
       benches gets a better test, and one of a class that has stays a listed
       miss (``lane:mutants:all``) with its figure and cause. The design and
       the draw are never changed to remove a survivor.
     - ``signoff run signoff/lane.toml --only mutants`` in CI: 26 of 30 on
       the RTL with the ten-entry matched-filter line, with no listed row
       (testbench document, section 10.4)
   * - F2
     - The reset-value run cannot fail. The bring-up and every start write
       0xD2, the workload run never resets a lane, and lane 2's start at
       sample 8,487 passes at 0xD3 with the hold, so a run without the write
       runs at 0xD2 whatever the reset value is.
     - serious
     - A lane is soft-reset with ``run`` low and started with no
       ``TGAIN_ACQ`` write. Its read-back must be 0xD2 and its ``FREQ_EST``
       in ACQUIRE must equal the model at 0xD2. 0xD3 stays a written setting
       for the mirror lane and the read-back.
     - ``test=reset_soft`` (seeds 2 and 5) passes on revision 2.0 and fails
       on release 1.2's RTL on both checks (testbench document, sections
       10.1 and 10.2)
   * - F3
     - CI keeps its time only by dropping checks. With the ECO
       configurations gone, the ``lane`` and ``chip`` CI runs must take over
       mutants, coverage and the planted faults, which the ECO runs made in
       about 20 minutes.
     - moderate
     - The lane and chip CI runs carry the ECO runs' checks, with the chip,
       whose draw was the longer in release 1.2's CI, given the most
       threads.
     - ``.ci/run`` from a clean clone with an empty HOME, its time and every
       mutant verdict recorded (README, CI time)
   * - F4
     - Revision 2.0 cannot be told from 1.x. ``CHIP_ID`` reads 0xD3 in every
       release, so software that relies on the 0xD2 reset value and skips the
       write cannot detect a 1.2 part, whose lanes start at 0xD3.
     - serious
     - ``CHIP_ID`` reads 0xD4 on revision 2.0. The integration notes keep
       the 0xD2 write for any part that reads 0xD3.
     - ``test=spi`` and the SPI master's check of every read expect 0xD4,
       and fail on release 1.2's RTL (testbench document, section 10.2)
   * - F5
     - A matched-filter word at position 8, which the coefficient format
       allows, reads past the delay line. At 2 Msym/s the on-time sample
       always arrives while a symbol's words are read, and each tap address
       adds it, so a word at position 8 read after it takes entry 9 of a
       9-entry line.
     - serious
     - The line holds 10 entries, one beyond the last position, and the
       fill count stays at the 9 positions (lane back-end document,
       section 4.1). An assertion holds that at most one sample arrives
       while a symbol is filtered.
     - ``test=lane_control`` loads a set with a pair of opposite taps at
       position 8 whose second word is read after the on-time sample. It
       passes on the 10-entry line and fails on the 9-entry one (testbench
       document, section 5.7)
   * - F6
     - The floorplan check holds no pad to its side. The sides are written
       only in the pad order of the chip's floorplan script, so a pad moved
       to another side passes CI and shows only in the pinout document.
     - moderate
     - The chip floorplan check reads every placed pad, takes its side from
       its position and compares it with the pin table and the supply pads
       per side of the interface specification, section 1.
     - ``make check-floorplan`` in CI, which also swaps the ``adc_clk`` and
       ``lock[0]`` pads in a copy of the placed chip and requires the item
       ``pad_sides`` to fail (project checks document)
   * - F7
     - The specified settings are wider than the matched filter's schedule.
       ``RSTEP`` 2 to 4 with ``RSTEP`` x ``DECIM`` of at least 7.2 admits
       ``DECIM`` 4 with ``RSTEP`` near 2, where a timing kick brings a
       mid-symbol sample 48 cycles after the last, while a 20-word set still
       holds the filter, and the symbol is lost.
     - serious
     - The lane is specified only for the recommended configuration, R =
       ceil(3.6 MHz / symbol rate) (lane front-end document, section 8, and
       interface specification, section 7). The lane back-end document,
       section 4.1, derives the sample spacings of that configuration.
     - Every bench case runs in the recommended configuration, ``low_rate``
       now at ``DECIM`` 36 and ``RSTEP`` 4.0, and the bench's filter spacing
       probe prints the spacings of each run (testbench document, sections 3
       and 4.1). The lane unit runs add 1.79 and 1.19 Msym/s, the smallest
       ``RSTEP`` with R = 3 and 4 (lane back-end document, section 9)
   * - F8
     - The chip's two 10 um core rings ran 3 um apart over the whole die, and
       on the north and south sides, where both lie on TopMetal2, they broke
       the kit's recommended TM2.bR (5 um beside a line wider than 5 um over
       more than 50 um) at (1244.88, 337.82) and (1244.88, 2153.20). The
       sign-off's ``drc`` leaves the recommended rules out, and the kit's own
       TM2.bR checks only a wide line against a narrower one.
     - serious
     - The rings stand 5 um apart, the inner one still 6 um off the core, so
       that the strap slots that start at its inner edge stay under 50 um
       (integration notes, section 6).
     - The chip's own sign-off deck for TM2.bR, and ``make
       own-deck-selftest`` in CI (project checks document, section 8.4);
       run 39
