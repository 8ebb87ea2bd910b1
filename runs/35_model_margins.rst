.. =============================================================================
   35_model_margins.rst
   Lane model symbol-rate, pull-in and first-window runs
   =============================================================================

=======================================================
Run 35: Symbol-Rate Tolerance, Pull-In and First Window
=======================================================

The interface specification gave no tolerance of the carrier's symbol rate to
28.8 MHz / (2 R ``RSTEP``), no pull-in range of ``FREQ`` and no start of the
first lock window. Run 35 measured all three on the lane model of revision
2.0 (``model/margin_study.py``) at commit c0c98ac's model, which the
matched-filter change does not touch. No RTL was simulated.

Every run used the reset gains, ``LOCK_TH`` 104 (0 for the first window),
the coefficient set of ``model/coefficients.py``, ``DECIM`` 40, 8 and 2 for
0.1, 0.5 and 2 Msym/s and ``RSTEP`` 0x399999. At 0.1 Msym/s this is not the
recommended configuration, which gives ``DECIM`` 36 and ``RSTEP`` 0x400000,
and run 37 repeated the 0.1 Msym/s runs in it. One carrier is placed on a
``FREQ`` word, the reference rate is the one that the ``RSTEP`` word gives
exactly, and Es/N0 is 24 dB. A run is 2,400 symbols long, with seeds 4100 +
10 k. Errors are counted by ``ber_sweep.count_errors`` on the bits after the
hold, with slips searched.

1 Symbol-Rate Tolerance
=======================

The runs were made with the commands below, from ``model/``, at 4 processes.

.. code-block:: sh

   python3 margin_study.py rate --rates 0.1 --ppm=-1000,0,500,1000 --seeds 48 --detail
   python3 margin_study.py rate --rates 0.1 --ppm=-500,-100,100 --seeds 48 --detail
   python3 margin_study.py rate --rates 2 --ppm=-1000,-100,100,1000 --seeds 48 --detail
   python3 margin_study.py rate --rates 2 --ppm=-500,0,500 --seeds 48 --detail
   python3 margin_study.py rate --rates 2 --ppm=-2000,-1500,1500,2000 --seeds 48 --detail
   python3 margin_study.py rate --rates 0.1 --ppm=-1500,1500 --seeds 16 --detail

The results are given in the following table. Every run locked.

======  ================  ======  ===================  =======================  ==========
Msym/s  Offset            Runs    Fewest bits checked  Runs with a loss or      Bit errors
                                                       an error
======  ================  ======  ===================  =======================  ==========
0.1     -500 to +500 ppm  240     1,761                0                        0
0.1     -1,000 ppm        48      1,889                1                        4
0.1     +1,000 ppm        48      1,888                2                        20
0.1     +-1,500 ppm       32      1,632                12                       222
2       -500 to +500 ppm  240     1,887                0                        0
2       -1,000 ppm        48      1,760                1                        0
2       +1,000 ppm        48      2,015                0                        0
2       +-1,500 ppm       96      1,377                26                       601
2       +-2,000 ppm       96      988                  70                       3,249
======  ================  ======  ===================  =======================  ==========

At 1,000 ppm a lane can lock at an early window before the timing integrator
has taken up the offset (it needs about 3,775 units of 2^-20 CIC samples and
stood between -1,280 and +1,152). The timing then drifts about 0.35 symbol
over 350 to 700 symbols under the tracking gains, and the lane leaves TRACK
once and locks again one or two windows later. The interface specification
therefore gives 500 ppm, where 480 runs had no loss and no error.

2 Pull-In of FREQ
=================

``FREQ`` was set off the carrier by a share of the symbol rate, with the
commands below.

.. code-block:: sh

   python3 margin_study.py pullin --rates 0.1,2 --freq-percent=-1,-0.5,0,0.5,1 --seeds 16 --detail
   python3 margin_study.py pullin --rates 2 --freq-percent=-3,-2,-1,1,2,3 --seeds 48 --detail
   python3 margin_study.py pullin --rates 0.1 --freq-percent=-1,1 --seeds 48 --detail
   python3 margin_study.py pullin --rates 0.1 --freq-percent=-2,2 --seeds 16 --detail

The results are given in the following table. No run lost lock or slipped.

======  ============  ====  ======  ============  ===================  ==========
Msym/s  ``FREQ``      Runs  Locked  Lock symbol   Fewest bits checked  Bit errors
        error
======  ============  ====  ======  ============  ===================  ==========
0.1     +-0.5%        32    32      128 to 256    2,016                0
0.1     +-1%          96    96      128 to 512    1,760                0
0.1     +-2%          32    32      256 to 896    1,376                0
2       +-0.5%        32    32      128 to 256    2,015                0
2       +-1%          96    96      128 to 768    1,504                0
2       +-2%          96    94      384 to 2,304  not counted          0
2       +-3%          96    23      896 to 2,304  not counted          0
======  ============  ====  ======  ============  ===================  ==========

The interface specification gives 1% of the symbol rate, which both rates
meet with every run locked and no error.

3 First Lock Window
===================

With ``LOCK_TH`` 0 the lane enters TRACK at the end of its first window. The
run was made with the command below.

.. code-block:: sh

   python3 margin_study.py window --rates 0.1,0.5,2 --seeds 16 --symbols 400 --lock-th 0 --detail

The times are given in the following table in symbol periods from the
model's frame 0, which is the first sample frame after ``start``.

======  ====  ==================  ===============  ===========  ===============
Msym/s  Runs  First filter        First carrier    Lock symbol  TRACK entry
              output              decision
======  ====  ==================  ===============  ===========  ===============
0.1     16    5.59                5.62             128          132.15 to 132.98
0.5     16    5.59 to 5.73        5.75 to 5.89     128          132.55 to 133.25
2       16    6.11 to 6.25        6.74 to 6.88     128          133.54 to 134.24
======  ====  ==================  ===============  ===========  ===============

Every run entered TRACK at filtered symbol 128, so the first window is the
first 128 filtered symbols. Frame 0 begins 2 to 5 core cycles after ``run``
rises, as read in ``lane_ctrl.sv`` and not simulated, which is within 0.1
symbol at 2 Msym/s. The interface specification gives 5.6 to 6.3 symbol
periods from ``run`` to the first filtered symbol.

4 Not Checked
=============

No other Es/N0 than 24 dB, no record longer than 2,400 symbols, no symbol
rate and ``FREQ`` error together, no other carrier frequency and no RTL run.
The symbol-rate runs were not made at 0.5 Msym/s.
