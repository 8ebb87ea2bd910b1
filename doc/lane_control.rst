.. =============================================================================
   lane_control.rst
   Lane sequencer, registers, BIST port and SRAM wrappers
   =============================================================================

==================
Lane Control Units
==================

1 Design
========

The lane is controlled by three units beside the signal path. ``lane_ctrl``
holds the sequencer and the frame slot counter, ``lane_regs`` holds the lane
registers and the coefficient load port, and ``lane_bist`` registers the chip's
BIST port and compares read data. Each of the three SRAM macros sits behind a
wrapper in ``rtl/lib``. The lane top ``demod_lane`` instantiates these units, the
nine signal-path units and the three wrappers directly, and muxes the functional
port of the coefficient SRAM. Every flop has an asynchronous active-low reset,
and a chip reset or a lane soft reset returns every unit below to the values
given here.

The units and their instances are listed below.

==================  ================  ==================================================
Instance            Module            Function
==================  ================  ==================================================
``u_lane_ctrl``     ``lane_ctrl``     sequencer, ``slot``, ``start``, ``lock``, bit hold
``u_lane_regs``     ``lane_regs``     configuration, status, coefficient load
``u_lane_bist``     ``lane_bist``     BIST input registers, ``A_BIST_EN``, compare
``u_sample_ram``    ``sram_256x32``   sample buffer
``u_coef_ram``      ``sram_512x32``   resampler and matched filter coefficients
``u_survivor_ram``  ``sram_256x16``   Viterbi survivors
==================  ================  ==================================================

2 Sequencer
===========

2.1 States
----------

The sequencer has five states. Its code is readable in ``STATUS[3:1]``. The
transitions are listed below in priority order within each state.

====  ==========  ==================================================  ================
Code  State       Leaves when                                         Next state
====  ==========  ==================================================  ================
0     OFF         ``run`` = 1 and ``bist_select`` = 0                 ACQUIRE
0     OFF         ``bist_select`` = 1 and ``run`` = 0                 BIST
1     ACQUIRE     ``run`` = 0                                         STOPPING
1     ACQUIRE     lock detector high                                  TRACK
2     TRACK       ``run`` = 0                                         STOPPING
2     TRACK       lock detector low                                   ACQUIRE
3     STOPPING    16th cycle in the state                             OFF
4     BIST        ``bist_select`` low and ``A_BIST_EN`` low            OFF
====  ==========  ==================================================  ================

OFF is left one cycle after ``run`` or ``bist_select`` rises. With both high
together the sequencer stays in OFF. STOPPING always lasts exactly 16 cycles,
even if ``run`` rises again in it, and OFF is then left on the next cycle.
``run`` is not looked at in BIST, so a rise during a test takes effect only after
the sequencer has returned to OFF.

OFF is held for one extra cycle in the cycle that a coefficient word is
committed (the fourth ``COEF_DATA`` write). The SRAM write then lands while the
state is still OFF, never in ACQUIRE and never next to an ``A_BIST_EN`` edge.

2.2 Encoding
------------

The state is held in three flops with the binary codes above, which are also the
codes shown in ``STATUS``. Binary coding uses the fewest flops and the least
next-state logic for a machine of this size, which "Low-Power FSMs in FPGA:
Encoding Alternatives", section 5, finds the best choice for area and power up
to eight states. One-hot coding is preferred there only above sixteen states.

2.3 Outputs
-----------

Every sequencer output is a flop, and the decoded outputs are loaded from the
next state, so the units see no decode logic. The outputs are listed below.

=================  =====  =============================================================
Output             Width  Value
=================  =====  =============================================================
``state``          3      state code
``active``         1      state is ACQUIRE or TRACK
``tracking``       1      state is TRACK
``start``          1      first cycle of ACQUIRE entered from OFF (not from TRACK)
``slot``           2      frame slot
``lock``           1      lock detector high and the state is ACQUIRE or TRACK
``hold_released``  1      bit hold over, set as given below
=================  =====  =============================================================

``hold_released`` ends the bit hold after TRACK entry (interface, section 4.2),
and it is not loaded from the next state. The flop is cleared in every cycle in
which ``tracking`` is low, and it is set by ``window_locked`` from the carrier
loop, which marks a lock-window end with lock one cycle ahead of
``lock_detect``. The window end that enters TRACK comes while ``tracking`` is
still low, so the flop is set only at the next window end with lock, 128
symbols later. The clear is taken from the registered ``tracking`` flag to keep
the register port decode out of the flop's input. In revision 2.0 the flop is
reset by ``rst_n`` and sits in a lane scan chain like the other lane-control
flops. In release 1.2 it was added by a metal ECO with no asynchronous reset
and was left out of the scan chains.

The slot counter loads 1 in the cycle after ``smp_valid`` and counts up by one
in every other cycle, so ``slot`` is 0 in each cycle with ``smp_valid`` from the
second strobe on. The counter keeps running when ``smp_valid`` stops and is
cleared by reset. It is not aligned before the first strobe after a reset or
after the lane clock was stopped.

``demod_lane`` holds five copies of this counter, one each for the NCO,
mixer, CIC, resampler and matched filter, so that the selects of each unit
hang on a slot net of their own. They load and count like ``slot`` and equal
it in every cycle. The sample buffer, timing loop, carrier loop and the
coefficient SRAM port use ``lane_ctrl``'s ``slot``.

The CIC, resampler and matched filter also form the next slot from their copy
and ``smp_valid`` by the same rule, and register their decodes of it one-hot,
one copy for each group of wide selects. These registers are reset to the
decode of slot 0, so they equal the decode of the copy in every cycle.

3 Registers
===========

The register map and field meanings are given in the interface specification.
This section gives the behaviour that follows from the implementation.

3.1 Access Timing
-----------------

A write is applied on the clock edge that ends its ``reg_write`` cycle. A read
strobe in cycle t returns its data with ``reg_rvalid`` in cycle t+2, for one
cycle. ``reg_rdata`` is 0 in every other cycle. Reads can be issued in
consecutive cycles, and each returns two cycles later.

Multi-byte registers (``FREQ``, ``RSTEP``, ``COEF_ADDR``) are written through a
shadow and applied as a whole on the write of their highest-offset byte. A read
returns the applied value, not the shadow. ``DECIM`` is clamped to 2 to 64 when
it is written, and a read returns the clamped value.

The reset values of the single-byte registers are listed below.

==============  ======  ====================================================
Register        Reset   Note
==============  ======  ====================================================
``DECIM``       0x02    2 Msym/s setting
``CGAIN_ACQ``   0xC5    carrier loop in ACQUIRE (see the lane front end)
``CGAIN_TRK``   0xD7    carrier loop in TRACK
``TGAIN_ACQ``   0xD2    timing loop in ACQUIRE
``TGAIN_TRK``   0xE5    timing loop in TRACK
``LOCK_TH``     0x68    104 in-phase symbols of 128 (see the lane back end)
==============  ======  ====================================================

3.2 Coefficient Load
--------------------

``COEF_DATA`` writes are accepted only in OFF. The first three bytes of a word
are collected in the low bytes of the write data register, and the fourth byte
completes the word. The port then drives ``coef_write`` for one cycle with the
word and the current ``COEF_ADDR``, and ``COEF_ADDR`` increments at the end of
that cycle, wrapping from 511 to 0. A write to either ``COEF_ADDR`` byte clears
the byte count. A ``COEF_ADDR`` write in the cycle of ``coef_write`` wins over
the increment. Bytes written outside OFF are dropped and are not counted, so a
word started in OFF can be finished after the lane returns to OFF.

3.3 Status
----------

``STATUS`` is read live. ``FREQ_EST`` and ``BIT_COUNT`` are captured when their
lowest byte is read, and their higher bytes then come from the capture.
``BIT_COUNT`` counts ``bit_valid`` pulses at the lane output. It is cleared when
the sequencer leaves OFF, whether to ACQUIRE or BIST, and keeps its count in OFF.

4 SRAM Wrappers
===============

4.1 Ports
---------

The three wrappers have the same ports. Only the address width AW (9 for the
512x32, 8 for the others) and the data width DW differ. The ports are listed
below.

=====================  =========  =====================================================
Port                   Width      Use
=====================  =========  =====================================================
``clk``, ``rst_n``     1          lane clock and reset
``test_enable``        1          scan enable of the macro clock gate (lane ``scan_en``)
``mem_enable``         1          ``A_MEN``, high only in a cycle with an access
``write_enable``       1          1 write, 0 read
``address``            AW         ``A_ADDR``
``write_data``         DW         ``A_DIN``
``read_data``          DW         registered read data
``bist_enable``        1          ``A_BIST_EN``
``bist_mem_enable``    1          ``A_BIST_MEN``
``bist_write_enable``  1          1 write, 0 read on the BIST port
``bist_address``       AW         ``A_BIST_ADDR``
``bist_write_data``    DW         ``A_BIST_DIN``
=====================  =========  =====================================================

``A_DLY`` is tied high, as the macro datasheet recommends. ``A_BM`` and
``A_BIST_BM`` are tied to all ones, since no access writes part of a word.
``A_WEN`` is ``write_enable`` and ``mem_enable``, and ``A_REN`` is the inverse of
``write_enable`` and ``mem_enable``. The BIST port is decoded the same way.

4.2 Timing
----------

``A_CLK`` and ``A_BIST_CLK`` both come from one ``clock_gate`` enabled by
``mem_enable`` or ``bist_mem_enable``, so the macro sees a clock edge only at the
end of a cycle with an access. The macro output is registered in the wrapper on
the lane clock, because the 512x32 macro gives its data 6.45 ns after the clock
at the slow corner. For an access in cycle t the macro edge is at the end of
cycle t, and ``read_data`` holds the word from cycle t+2 until the next read
completes. Writes do not change ``read_data``.

All wrapper inputs come from flops of the lane. The only logic in front of them
is the coefficient port mux and the gating of the functional enables with
``active`` in ``demod_lane``.

4.3 Functional Ports in the Lane
--------------------------------

The functional ports are driven as listed below. Enables from the units are
passed only while ``active`` is high, so no unit can reach a macro in OFF,
STOPPING or BIST.

==================  ==============================  ====================================
Memory              Condition                       Source
==================  ==============================  ====================================
sample buffer       ``active``                      ``sample_buffer`` ``smp_ram_*``
coefficients        state OFF                       ``lane_regs`` load port (write only)
coefficients        ``active``, slot 0 or 1         ``resampler``, words 0 to 255
coefficients        ``active``, slot 2 or 3         ``matched_filter``, words 256 to 511
survivors           ``active``                      ``viterbi`` ``surv_ram_*``
==================  ==============================  ====================================

The resampler and the matched filter share ``coef_rdata``, which is the
registered read data of the coefficient wrapper. A coefficient read strobe
outside its slots is not passed to the macro.

5 BIST Port
===========

``lane_bist`` registers ``bist_select``, ``bist_addr``, ``bist_write``,
``bist_read`` and ``bist_data`` once and drives the BIST ports of all three
wrappers from those flops. The 256-word memories are enabled only when
``bist_addr[8]`` is 0. Every data bit written and every data bit expected equals
``bist_data``.

``A_BIST_EN`` is shared by the three macros. It rises one cycle after the
sequencer enters BIST and falls two cycles after ``bist_select`` falls. The
sequencer returns to OFF one cycle after that. An access is taken only if
``A_BIST_EN`` is already high and ``bist_select`` is high both in the request
cycle and in the cycle before, so no BIST enable can sit beside an ``A_BIST_EN``
edge. Requests made before ``A_BIST_EN`` is high are dropped.

The cycles of one access requested in cycle c are listed below.

=====  ==========================================================================
Cycle  Event
=====  ==========================================================================
c      controller drives ``bist_read`` or ``bist_write``, address and data
c+1    ``A_BIST_MEN`` and the other BIST port inputs high from the lane flops
c+2    macro edge at the start of the cycle, ``A_DOUT`` valid
c+3    wrapper read register holds the word, compare with the expected data
c+4    ``bist_fail`` includes the compare
c+5    ``bist_done`` high again after a read (c+3 after a write)
=====  ==========================================================================

``bist_done`` is high while the state is BIST, ``A_BIST_EN`` is high and no access
or compare is pending. It first rises two cycles after BIST is entered. It falls
in the cycle after any request, so the controller waits for it before its first
access and after its last access before it reads ``bist_fail``. A mismatch sets
the fail bit of its memory (bit 0 sample buffer, bit 1 coefficients, bit 2
survivors). The bits stay set through OFF and are cleared in the first cycle of
the next BIST state.

6 Lane Outputs and Idle
=======================

``bit_valid`` is the Viterbi output gated by ``tracking`` and ``hold_released``,
so it is high only in TRACK after the bit hold. The ``tracking`` term closes
the gate as the lane leaves TRACK, ahead of the clear of ``hold_released``.
``lock`` comes from the sequencer flop and is low outside ACQUIRE and TRACK.
``scan_out`` is tied low until scan insertion, and ``test_mode`` and
``scan_in`` are not used in the RTL.

``idle`` is a flop. It is high in the cycle after a cycle in which all of the
conditions below hold.

- The state is OFF, and ``run`` and ``bist_select`` are low.
- No register strobe is present, and no read or coefficient write is pending.
- Every ``A_MEN`` and ``A_BIST_MEN`` is low, and ``A_BIST_EN`` is low.
- ``bit_valid`` and ``lock`` are low.

The inputs that start work are included, so ``idle`` falls in the cycle after a
register strobe, ``run`` or ``bist_select`` appears. After a read in cycle t,
``idle`` is low from t+1 to t+3. ``idle`` is 1 after reset.

7 Verification
==============

The unit testbenches are in ``tests/unit/lane`` and run with ``run.sh`` under
Verilator 5 with ``--timing`` and assertions on. They use the kit models of the
clock gate cell and of the three SRAM macros (``FUNCTIONAL`` defined). Each
testbench is also run once with a wrong expectation (``+bad``) and must then
fail. The assertions are run once with a forced violation and must then fire.

The testbenches and their results are listed below.

====================  =====================================================================  ======
Testbench             Checks                                                                 Result
====================  =====================================================================  ======
``tb_lane_ctrl``      every transition, STOPPING of 16 cycles, BIST only from OFF, ``run``   pass
                      ignored in BIST, commit hold, soft reset, slot alignment
``tb_lane_regs``      reset values, unused offsets, ``FREQ`` step 0x0FFFFF to 0x100000 with  pass
                      no mixed value, ``DECIM`` clamp, load with wrap and drop outside OFF,
                      status capture, ``BIT_COUNT``, read valid exactly two cycles later
``tb_sram_wrappers``  write, read at t+2, held data, back-to-back reads, BIST port           pass
``tb_demod_lane``     coefficient load into the macro, March C- on all three memories with   pass
                      a clean model and with a stuck bit in each memory in turn, idle,
                      no macro clock edge while idle
====================  =====================================================================  ======

The assertions are listed below.

=========================  ===============  ===============================================================
Assertion                  Module           Property
=========================  ===============  ===============================================================
``bist_enable_quiet``      ``lane_bist``    ``A_BIST_EN`` changes only with every enable low in the cycle
                                            before and the cycle after
``bist_access_in_state``   ``lane_bist``    a BIST enable only in BIST with ``A_BIST_EN`` high
``functional_ram_off``     ``demod_lane``   no functional enable in OFF except a coefficient write
``functional_ram_bist``    ``demod_lane``   no functional enable in BIST
``resampler_slot``         ``demod_lane``   resampler coefficient reads only in slots 0 and 1
``matched_filter_slot``    ``demod_lane``   matched filter coefficient reads only in slots 2 and 3
=========================  ===============  ===============================================================

The slot assertions are not exercised by the unit testbenches, which keep the
lane out of ACQUIRE and TRACK except for a short run with no input. They are
checked by the chip testbench.
