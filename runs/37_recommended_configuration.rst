.. =============================================================================
   37_recommended_configuration.rst
   Lane runs in the recommended configuration
   =============================================================================

======================================================
Run 37: The Lane in Its Recommended Configuration Only
======================================================

The lane front-end document specified the lane for ``RSTEP`` 2 to 4 with
``RSTEP`` x ``DECIM`` of at least 7.2. That range admits ``DECIM`` 4 with
``RSTEP`` near 2, where a timing kick can bring a mid-symbol sample 48 cycles
after the last one while a 20-word coefficient set still holds the matched
filter, and the symbol is lost (design review, row F7). The lane is now
specified only for the recommended configuration, R = ceil(3.6 MHz / symbol
rate). Run 37 checks what that configuration gives, with the chip bench and
the mutant draws at commit af969bc and with the lane unit runs and the lane
model at the commit of this record, whose RTL and bench equal af969bc's. No
flow stage was run for it.

The bench's low_rate case ran at ``DECIM`` 40, which is not the recommended
setting at 0.1 Msym/s, and run 35's model runs at 0.1 Msym/s used the same
value. The case now runs at ``DECIM`` 36 and ``RSTEP`` 0x400000 (4.0), the
largest step of the configuration, which no bench case had used.
``model/bench_cases.py`` wrote every case file again, and only the two
configuration words of ``tests/cases/low_rate_config.hex`` changed.

1 Bench
=======

``scripts/run_bench.sh`` ran all twelve runs at af969bc in 43.7 s, and every
run passed. ``test=low_rate`` locked lane 1, took its first byte 135.13
symbols after lock and read ``FREQ_EST`` 0xF5555D, 8 LSB from the carrier.
The new filter spacing probe printed the spacings below. The filter's own
assertions, which stop a run in which a trigger meets a busy filter or two
samples arrive during one symbol, fired in none.

===============================  ========  ============  ============  ===========
Run                              Msym/s    Fewest        Fewest        Longest
                                           cycles        cycles        symbol
                                           between       between       (cycles)
                                           samples       mid-symbol
                                                         samples
===============================  ========  ============  ============  ===========
``test=workload``, reset runs    2         24            56            32
``test=bist``, ``lane_control``  2         24            56            48
``test=mid_rate``                0.5       96            224           32
``test=low_rate``                0.1       432           1,008         32
===============================  ========  ============  ============  ===========

``test=bist`` and ``test=lane_control`` load 20-word sets, the other runs the
12-word set. At 2 Msym/s a mid-symbol sample comes 8 cycles after the
filter ends its longest symbol, as the lane back-end document, section 4.1,
derives.

The lane and chip mutant draws were run on the new case with ``signoff run
signoff/lane.toml --only mutants -j 4`` and the same for the chip, each into
its own folder. The lane passed with the same survivors as run 36 (11, 12,
14 and 29, 26 of 30) in 874 s, and the chip was open on its listed row with
the same 23 of 30 in 962 s.

2 Lane Unit Runs
================

``tests/unit/lane/back_lane_run.sh`` set ``DECIM`` by a rule of its own,
which gave 40 at 0.1 Msym/s. It now takes the recommended configuration and
runs two more cases at the smallest ``RSTEP`` of R = 3 and 4, and its
testbench prints the fewest cycles between samples entering the matched
filter and between mid-symbol samples. All 19 of its checks passed, in 26 s.
The four rate cases are given below. The RTL ran with Verilator's
assertions on, and none fired.

==========  ===  ========  ============  ======  ============  ============
Msym/s      R    RSTEP     Lock symbol   Bits    Fewest        Fewest
                                         with    cycles        cycles
                                         no      between       between
                                         error   samples       mid-symbol
                                                               samples
==========  ===  ========  ============  ======  ============  ============
2           2    3.600     134           1,244   24            56
1.79        3    2.682     134           1,244   24            60
1.19        4    3.025     134           744     32            80
0.1         36   4.000     133           144     432           1,008
==========  ===  ========  ============  ======  ============  ============

The spacings are those that the lane back-end document, section 4.1,
derives for each R.

3 Model
=======

``model/margin_study.py`` now takes any rate in Msym/s at its recommended
``DECIM`` and prints the range of the timing integrator over each set of
runs. The runs were made from ``model/`` at Es/N0 24 dB, 2,400 symbols a
run, with the reset gains and ``LOCK_TH`` 104, with the commands below.

.. code-block:: sh

   python3 margin_study.py rate --rates 0.1 --ppm=-1000,0,500,1000 --seeds 48 --detail --processes 12
   python3 margin_study.py rate --rates 0.1 --ppm=-500,-100,100 --seeds 48 --detail --processes 12
   python3 margin_study.py rate --rates 0.1 --ppm=-1500,1500 --seeds 16 --detail --processes 12
   python3 margin_study.py pullin --rates 0.1 --freq-percent=-1,-0.5,0,0.5,1 --seeds 16 --detail --processes 12
   python3 margin_study.py pullin --rates 0.1 --freq-percent=-1,1 --seeds 48 --detail --processes 12
   python3 margin_study.py pullin --rates 0.1 --freq-percent=-2,2 --seeds 16 --detail --processes 12
   python3 margin_study.py window --rates 0.1 --seeds 16 --symbols 400 --lock-th 0 --detail --processes 12
   python3 margin_study.py rate --rates 2,1.79 --ppm=-500,0,500 --seeds 48 --processes 8
   python3 margin_study.py rate --rates 1.79,2 --ppm=-500,0,500 --seeds 240 --seed 20000 --processes 12
   python3 margin_study.py rate --rates 1.79,1.5,1.2,1.19,0.9 --ppm=0 --seeds 240 --seed 20000 --processes 10 --detail
   python3 margin_study.py rate --rates 1.6,1.7,1.75,1.79 --ppm=0 --seeds 240 --seed 30000 --processes 10 --detail
   python3 margin_study.py rate --rates 2,1.79,1.5 --ppm=0 --seeds 48 --seed 30000 --processes 10
   python3 margin_study.py rate --rates 1.79 --ppm=500 --seeds 48 --processes 10

The integrator column was added after the first four 0.1 Msym/s commands,
and the lowest lock-detector window after the eleventh. The 1.79 Msym/s runs
at 0 ppm of the tenth command repeat those of the ninth, seed for seed, with
the same result, and are counted once below.

3.1 0.1 Msym/s at DECIM 36
--------------------------

Every run locked. The results are given in the following table.

================  =====  ==========================  ==========
Condition         Runs   Runs with a loss or error   Bit errors
================  =====  ==========================  ==========
-500 to +500 ppm  240    0                           0
-1,000 ppm        48     4                           95
+1,000 ppm        48     2                           18
+-1,500 ppm       32     17                          195
``FREQ`` +-1%     128    0                           0
``FREQ`` +-2%     32     0                           0
================  =====  ==========================  ==========

With ``LOCK_TH`` 0 the first filtered symbol came 5.41 to 5.53 symbol
periods after frame 0 in 16 runs, against 5.59 at ``DECIM`` 40. The
interface specification now gives 5.4 to 6.3 symbol periods.

3.2 Top of the Rates with R = 2, 3 and 4
----------------------------------------

The smallest ``RSTEP`` of each R comes at the top of its rates (2 Msym/s
with R = 2, just under 1.8 with R = 3 and just under 1.2 with R = 4), where
the samples lie closest. The results are given in the following table.
Every run locked, and no run had a slip.

========  ===  ========  ==========  =====  ======  ==========  ====================
Msym/s    R    RSTEP     Offset      Runs   Losses  Bit errors  Timing integrator
========  ===  ========  ==========  =====  ======  ==========  ====================
2         2    3.600     +-500 ppm   864    0       0           -3,680 to +3,456
1.79      3    2.682     +-500 ppm   1,104  3       4           -3,104 to +2,944
1.75      3    2.743     0           240    1       0           -2,144 to +2,144
1.7       3    2.824     0           240    0       0           -1,952 to +1,920
1.6       3    3.000     0           240    0       0           -1,984 to +2,112
1.5       3    3.200     0           240    0       0           -2,176 to +2,176
1.2       3    4.000     0           240    0       0           -2,720 to +2,624
1.19      4    3.025     0           240    0       0           -2,016 to +2,208
0.9       4    4.000     0           240    0       0           -2,656 to +2,496
========  ===  ========  ==========  =====  ======  ==========  ====================

The integrator is given in 2^-20 CIC samples. It stayed within 0.0035 CIC
sample in every run, far inside the 0.037 CIC sample at R = 2 and 0.1 at
R = 3 within which mid-symbol samples stay at least 56 cycles apart (lane
back-end document, section 4.1).

At 1.79 Msym/s, seeds 4200 (+500 ppm) and 22020 (0 ppm) and one run at +500
ppm of the ninth command locked and left TRACK once, and seed 4210 (+500
ppm) had 4 bit errors at bits 36, 37, 46 and 47 after its hold, with no
loss. At 1.75 Msym/s seed 31840 left TRACK once. In the twelfth command's 48
runs at each rate the lowest count of a lock-detector window ending in TRACK
after symbol 256 was 111 of 128 at 1.79 Msym/s, 118 at 1.5 and 120 at 2,
against the threshold of 104, and the window in which seed 4200 left TRACK
counted 81 (last command). A trace of seed 4200 in the model, by a one-off
script that printed the lock detector's count every four symbols and was not
kept, shows that it entered TRACK on a window that counted 104, the
threshold itself, and that its in-lock count then grew evenly at about 0.63
a symbol through the next window. The lane had locked before it settled, and
a loss is a rare marginal lock rather than a margin worn thin across runs.
The cause of the marginal state at these rates was not found. The lane keeps
its specification at 0.1 and 2 Msym/s, and the interface specification lists
the 1.75 and 1.79 Msym/s figures.

4 Not Checked
=============

The chip bench runs no case at R = 3 or 4, and the lane unit runs there are
one run each at 12 dB Eb/N0 with no symbol-rate offset. No model run at
another Es/N0 or with a symbol-rate offset and a ``FREQ`` error together.
The configuration outside the recommended one that the design review's row
F7 names was not run on the RTL.
