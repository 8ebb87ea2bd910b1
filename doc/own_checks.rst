.. =============================================================================
   own_checks.rst
   Project checks beside the sign-off command
   =============================================================================

============================
Singida-DEMOD Project Checks
============================

1 Design
========

Nine checks of the project stand beside the sign-off command, which does not
measure them. Each is a short script under ``scripts/own`` with a make target
in ``flow/own.mk``. It reads the netlists or databases that the flow writes,
prints the files that it read and its figures, and exits non-zero when its
target is missed. A missing file, an unparsed report or a design without the
structure that the check needs (no clock tree, no chain) also fails the check,
so a check never passes without having run. ``make -k own`` runs all nine
and goes on past a failing one.

The checks are listed in the following table.

=====================  ======================================  ==================================================
Target                 Check                                   Limit
=====================  ======================================  ==================================================
``own-reset``          four-state reset simulation             no output X or Z after reset
``own-scan``           shift through every scan chain          every chain shifts as described
``own-scan-enable``    scan data pins selected by ``scan_en``  section 3.1
``own-power``          idle, one-lane and full-load power      section 4.3
``own-gate-power``     the same from a gate-level run          section 4.3, 95% of pins annotated
``own-ir``             static drop per core rail               section 4.8
``own-gating``         flops behind a clock gate               at least 90%
``own-floorplan``      core utilization, lane density, pads    53% +- 1.5%, lane at most 68%, interface section 1
``own-skew``           clock arrival at lane port registers    300 ps from the mean (section 7)
=====================  ======================================  ==================================================

The inputs are make variables, listed below with their defaults, so the same
targets run on the synthesized netlists now and on the routed databases and
netlists later. The clock gating check reads the power netlists.

============================  ===============================
Variable                      Default
============================  ===============================
``RESET_LANE_NETLIST``        ``build/lane/synth.v``
``RESET_CHIP_NETLIST``        ``build/chip/synth.v``
``SCAN_LANE_CHAINS``          ``build/lane/scan_chains.json``
``SCAN_LANE_NETLIST``         ``build/lane/scan.v``
``SCAN_CHIP_CHAINS``          ``build/chip/scan_chains.json``
``SCAN_CHIP_NETLIST``         ``build/chip/scan.v``
``SCAN_ENABLE_LANE_NETLIST``  ``build/lane/scan.v``
``SCAN_ENABLE_CHIP_NETLIST``  ``build/chip/scan.v``
``POWER_CHIP_NETLIST``        ``build/chip/synth.v``
``POWER_LANE_NETLIST``        ``build/lane/synth.v``
``POWER_CHIP_SPEF``           none
``POWER_LANE_SPEF``           none
``GATE_POWER_CHIP_NETLIST``   ``build/chip/final.v``
``GATE_POWER_LANE_NETLIST``   ``build/lane/final.v``
``GATE_POWER_CHIP_SPEF``      ``build/chip/final.spef``
``GATE_POWER_LANE_SPEF``      ``build/lane/9_hold.spef``
``GATE_POWER_BENCH_LOG``      none (a new RTL workload run)
``GATE_POWER_SIGNOFF``        ``build/signoff``
``FLOORPLAN_LANE_DB``         ``build/lane/5_place.odb``
``FLOORPLAN_CHIP_DB``         ``build/chip/5_place.odb``
``SKEW_DB``                   ``build/lane/7_cts.odb``
``SKEW_SPEF``                 none
============================  ===============================

``make own-selftest`` feeds every check a copy of its input with one planted
fault and requires it to fail for that fault (section 9). Flat timing and
its comparison with the lane views (section 8) read the sign-off outputs of
both levels and run under ``make flat-timing``.

2 Reset Simulation
==================

``scripts/own/reset_sim.py`` simulates a gate-level netlist in Icarus from an
all-unknown start. The lane netlist runs alone, and the chip netlist runs with
the lane netlist under its three lane instances. The kit's standard-cell, SRAM
and pad models are used. The script writes a run-time copy of the cell models
under ``build/own`` with two changes: the ``ifnone`` entries on edge-sensitive
paths are removed, because Icarus rejects them, and every flop and latch
output takes a 0.1 ns delay. Without that delay a flop behind a clock buffer
or gate can take its neighbour's new value on the same edge.

Each level is reset once at its minimum length (specification section 5) with
the clock running, as given below. All other inputs are held low, except
``spi_cs_n``, which is held high.

=====  ===============  ==================================================  =========================
Level  Reset            Sequence                                            Outputs checked after it
=====  ===============  ==================================================  =========================
lane   lane soft reset  ``rst_n`` low from 0.3 ns after a ``clk`` edge for  200 cycles
                        exactly 8 cycles
chip   chip reset       ``rst_n`` low from 1 ns to 201 ns                   400 cycles
=====  ===============  ==================================================  =========================

Every output port is sampled on both clock edges from the release on, and the
check fails on any bit that is X or Z. At the chip these are the pad outputs
(``lock``, ``adc_clk``, ``out_data``, ``out_lane``, ``out_valid``,
``out_clk`` and ``spi_miso``). At the lane they are every output port. The
script also counts the changes of each output, which shows that the forwarded
clocks start.

3 Scan Shift Simulation
=======================

``scripts/own/scan_shift.py`` takes the chain description that a scan stage
writes as ``build/LEVEL/scan_chains.json`` and the scan netlist of that stage.
The fields of the description are given below.

================  ===============================================================
Field             Meaning
================  ===============================================================
``level``         ``lane`` or ``chip``
``scan_enable``   port held high during the shift (``scan_en``)
``test_mode``     port held high during the shift (``test_mode``)
``name``          chain name
``scan_in``       chain input port bit, for example ``scan_in[0]`` or ``adc_i[0]``
``scan_out``      chain output port bit
``clock``         SDC clock or port that shifts the chain
``cells``         scan flop instances in shift order from ``scan_in``
``lockups``       lockup latch instances on the chain
``lane_segment``  chip only, the lane chain that follows the chip cells, as
                  ``u_core.u_lane0 scan_in[0]->scan_out[0]``
================  ===============================================================

A chip chain with a ``lane_segment`` continues with the cells of that lane
chain, taken from the lane's description. Before simulating, the script checks
that every listed cell is a scan flop of the netlist, that no cell is listed
twice and that every scan flop lies on a chain.

The clock runs at 25 MHz. Inputs whose names end in ``_n`` are held high and
all others low, apart from the scan enable and test mode. Every chain is
loaded at once with its own seeded random pattern of 2N + 32 bits, where N is
the length of the longest chain. The scan input changes on the falling edge,
and the scan output is read on the falling edge. After edge c the output must
equal the bit that entered at edge c - n + 1, where n is the length of the
chain, so a chain that is cut, too long, too short or inverted fails. After N
edges every listed cell must hold the bit that the described order puts there,
so a chain that shifts but is described out of order fails as well.

3.1 Scan Enables
----------------

The func and capture constraints do not time the paths into the scan data
pins (``SCD``), the lockup latches and the lanes' scan inputs, because those
modes hold ``scan_en`` low. ``scripts/own/scan_enable.py`` checks that this
holds in the netlist. Every scan flop's ``SCE`` and every lane's ``scan_en``
must be driven from the ``scan_en`` pad (the port at the lane level) through
buffers or an even number of inverters, and every lockup latch may drive
only scan data pins and lane scan inputs. At the lane level, the ``scan_in``
ports may likewise reach only scan data pins, through buffers, which is what
lets the chip's func, bist and capture constraints end the paths into the
lanes' ``scan_in`` pins. With ``scan_en`` low no scan data pin is then
selected, so the excluded paths carry no data.

4 Power and IR Drop
===================

Two checks measure the power ratios of section 8 of the specification. The
specification measures power on the final netlist, which ``own-gate-power``
does from a gate-level run of the workload (sections 4.5 to 4.7). ``own-power``
annotates the RTL's flop activity onto a netlist, so it serves before a final
netlist exists (sections 4.1 to 4.4). ``own-ir`` takes the gate-level power to
the static drop of both levels (section 4.8).

4.1 Activity
------------

``scripts/own/power.py`` first runs the workload run of the chip bench
(``scripts/run_bench.sh workload``) and takes the three windows from its
FIGURE lines. It then builds the same bench again with tracing, under a small
top module ``scripts/own/power_trace.sv``, and runs it with a VCD from the start
of the full-load window to the end of the run. The traced run must pass and
print the same FIGURE lines.

The trace is of the RTL. Every flop of the netlists is named after the
register bit that it holds, so the script finds that bit in the VCD and gives
the flop's Q pin the toggle rate and the share of time high that the bit had
in each window. The bits of an unpacked array are numbered through all its
elements in the netlist, element 0 lowest. Kit flops that the RTL instantiates
directly take their model's Q. The check fails if fewer than 95% of the flops
are matched. The chip inputs take their activity from the trace as well.

4.2 Power Report
----------------

OpenSTA reads both netlists at the typical corner (1.2 V, 25 C), with SPEF
files when they are given, and reports power for each window. Only
``clk_core`` is defined as a clock. The divided clock and the SPI clock take
their activity from the trace through the flops that drive them, because
``spi_sclk`` toggles only during frames and a defined SPI clock would run all
the time.

Standard-cell power is the sum of the sequential, combinational and clock
groups, without SRAMs and pads. A lane's standard-cell power is its instance's
power less its three SRAMs. Shared power S is the chip's standard-cell power
less the three lanes. L is the mean power of the three lanes in the full-load
window.

4.3 Limits
----------

The limits are the specification's (section 8) and are given below.

=========================================  ================================
Figure                                     Limit
=========================================  ================================
idle power over full-load power            at most 0.15
one-lane power over full-load power        at most 0.45
S / L                                      below 0.64
SRAMs enabled in the idle window           none
SRAMs enabled in the one-lane window       those of ``u_lane0`` only
=========================================  ================================

An SRAM counts as enabled when its ``A_MEN`` or ``A_BIST_MEN`` is high at any
time in the window.

4.4 Weaknesses
--------------

The flops carry the activity of the RTL registers, but every combinational
net, including each clock gate's enable, takes the activity that OpenSTA
propagates from them with its probability model. Glitches are not counted,
and correlated signals are treated as independent. The clock gate outputs
follow the propagated enable, so a gate whose enable is a function of several
flops may open more or less often than in the trace. On the synthesized
netlists no wire is loaded, so switching power is low until the routed SPEF
files are given. Until the lane has a clock tree, each chip root gate drives
the lane's whole clock net, and that load counts as shared power, so S / L is
overstated (run 10). The ratios, not the absolute figures, are the targets.

4.5 Gate-Level Activity
-----------------------

``scripts/own/gate_power.py`` takes the three windows from the FIGURE lines of
the RTL workload run (``scripts/run_bench.sh workload``), or from the log of
an earlier run given as ``GATE_POWER_BENCH_LOG``. It then builds the chip
testbench with Verilator on the final chip netlist, the lane netlist under
the three lane instances, the kit's pad and SRAM models (``FUNCTIONAL``) and
empty bond pads. The kit's standard-cell models are built on UDPs and delayed
specify nets, which Verilator evaluates in blocking order, so
``scripts/own/cell_models.py`` writes a behavioural model of every cell that
the netlists use from the functions, flops, latches and clock-gate kinds of
the typical Liberty. The run has zero delay.

The bench's own main is replaced by ``scripts/own/gate_trace.cpp``, which
writes one SAIF file a window. A window opens on the first time step at or
after 0.05 ns before the printed start, because the bench prints its times to
0.1 ns, and closes in the same way at its end. Verilator counts a bit that is
high when a SAIF file opens as one toggle, so a second file holds the values
at the window's start and the script subtracts them. Cell instances are named
``_N_``, which Verilator traces only with ``--trace-underscore``.

The check fails for any of the following:

* a window missing from the bench's FIGURE lines, or a window without its two
  SAIF files,
* a gate-level run that does not print ``BENCH PASS`` or whose FIGURE lines
  differ from the RTL run's in any figure,
* a window opened or closed at a time other than the one that the bench
  prints, or a SAIF duration more than 100 ps from the window's length.

The FIGURE test is what fails when the netlists are older than the RTL. The
build and the run take about three minutes each.

4.6 Gate-Level Power
--------------------

OpenSTA (``scripts/own/gate_power.tcl``) reads both netlists at the typical
corner, ``build/chip/final.spef`` and the lane's SPEF on each lane instance,
the chip's ``func`` constraints (clocks, pad loads and input drivers) and one
window's SAIF file with the scope ``singida_tb/singida_tb/dut``. The three
windows run in sessions of their own, three at a time. The SAIF file holds
every cell pin, clock pins included, so a stopped or gated clock counts as
it ran. At least 95% of the leaf pins must be annotated in every window, and
the script also counts the unannotated clock pins.

Standard-cell power, the lanes, S and L are as in section 4.2, and the limits
are those of section 4.3. An SRAM counts as enabled when its ``A_MEN`` or
``A_BIST_MEN`` pin is high or toggles in the window's SAIF file. The share of
flops behind a clock gate is traced on the same netlists as in section 5.
``build/own/gate_power/power.json`` keeps the figures for ``own-ir``, and a
failed run removes it.

4.7 Comparison at Full Load
---------------------------

The script prints the full-load figures against sign-off's ``power_mw`` and
its parts (``build/signoff/chip/report.json`` and the lane's) and against the
last ``own-power`` result (``build/own/power/power.json``). A missing report
fails the check. The sign-off chip run counts each lane copy at the power of
its lane run, which simulates lane 0 alone with the lane's own constraints at
its ports. The rows and the reasons for their differences are given below.

==============  =================================  ===============================================
Row             Sign-off figure used               Reason for a difference
==============  =================================  ===============================================
chip total      chip ``power_mw``                  lanes at lane 0's run (sign-off), the rows
                                                   below (RTL)
standard cells  chip cells plus three lane cells   the rows below
lane 0 cells    lane ``power_mw`` less its macros  lane ports driven by the lane constraints
                                                   (sign-off), activity propagated through the
                                                   logic from the flops (RTL)
shared cells    chip ``power_mw`` less macros and  lane pins loaded by the lane Liberty (sign-off)
                pads
SRAMs           three times the lane's macros      lane 0's SRAMs three times (sign-off),
                                                   propagated enables (RTL)
pads            chip ``pad_power_mw``              no constraints, so no 10 pF pad loads (RTL)
==============  =================================  ===============================================

4.8 Static IR Drop
------------------

``scripts/own/ir_drop.py`` runs ``scripts/own/ir_drop.tcl`` in OpenROAD once
a level, and ``analyze_power_grid`` solves each core rail. The instance power
comes from the gate-level full-load SAIF file of section 4.6.

* The lane session reads ``build/lane/final.odb``, the lane's SPEF and ``func``
  constraints, and the activity of the lane that drew the most power at full
  load. The lane is fed over its TopMetal1 supply pins.
* The chip session reads ``build/chip/final.odb``, the chip's SPEF and the
  core clock alone, because the chip constraints name a pad cell as input
  driver. Each lane instance draws its gate-level power with its SRAMs
  (``set_pdnsim_inst_power``). The pad Liberty is not read, so the pads draw
  no core current, since that Liberty does not split pad power between the
  core and I/O supplies.
* The chip is fed at the four core pads of each rail given in
  ``build/chip/reports/pdn_feed_points.txt``, each a 10 um square. The solver
  attaches a source only to the net's top layer, so a point on a lower layer
  moves to the nearest top-layer shape of its net, and the script prints how
  far.
* Each session sets the resistance of every routing and cut layer to the
  value of the technology LEF (``--tech-lef``, the flow platform's
  ``sg13g2_tech.lef``) before it solves, and prints both values. A database
  that the flow wrote after ``set_layer_rc`` holds the platform's
  wire-estimate values in its layers instead: Metal1 at 1.367 ohm a square
  against the LEF's 0.135, Metal2 to Metal5 at 0.126 to 0.507 against 0.103,
  and the cuts at a tenth of the LEF's. Up to run 31 the check solved with
  those values on every database that holds them, which gave the lane's drop
  at about 2.3 times sign-off's and the frozen chip at 0.983% against
  sign-off's 0.451% (run 32, section 10.8). Release 1.2's chip database was
  written from DEF with the LEF and held the LEF's values already. The script fails if
  the LEF gives no value for a layer of the grid.

The limits of the specification (section 8) are checked per rail, as given
below.

=============================================  ================
Figure                                         Limit
=============================================  ================
worst drop inside the lane at full load        at most 0.4%
worst drop of the chip grid at full load       at most 1.2%
1.25 times the sum of both worst drops         at most 2%
=============================================  ================

The grid is a linear network, so the drop at 1.25 times the power is 1.25
times the drop at full load.

4.9 Weaknesses of the Gate-Level Checks
---------------------------------------

The following weaknesses are known.

* The run has zero delay, so glitches are not counted, and the combinational
  power is low by their share.
* The cell models are written from the Liberty, not taken from the kit's
  Verilog. Only the passing bench and the matching FIGURE lines show that
  they behave as the cells.
* The windows come from the RTL bench. The netlists must be built from the
  RTL of the same commit, or the check fails on the FIGURE lines.
* ``GATE_POWER_LANE_SPEF`` names the extraction of the lane's routed hold
  stage (``9_hold.spef``), which the lane's final stage keeps. A change of
  the lane's last extraction must change the variable.
* Power and drop are taken at the typical corner only.
* The lane's drop is found in a session of the lane alone, whose ports take
  the lane constraints. Its power differs slightly from the lane's power in
  the chip.
* The worst drops of the two levels lie at different places, so their sum
  overstates the drop at any one cell.
* Two VSS feed points lie on TopMetal1 pad straps and move to the TopMetal2
  ring, so the straps' resistance is left out.
* The solver prints drops to three significant digits.

4.10 Lane Power by Unit
-----------------------

``make own-power-breakdown`` splits lane 0's power in the full-load window of
the last ``own-gate-power`` run by unit and by clock tree, registers, logic
and SRAMs, with the shared logic and the pads beside it
(``scripts/own/power_breakdown.py``). It reads the same netlists, parasitics,
SAIF file and ``func`` constraints, and one OpenSTA session reports every
leaf cell at the typical corner. Cells of the flattened lane are given to a
unit in three steps, as listed below.

=========  =================================================================
Rule       Cells
=========  =================================================================
name       a cell under a unit's instance name (``u_cic.*``), a unit's output
           register named after the lane net that the unit drives, the SRAMs
           and their wrappers
loads      every other cell (Yosys logic, clock gates, tree, fanout, hold and
           reset buffers) is shared among the named cells that its output
           reaches, in proportion to their number
drivers    a cell that reaches none (dummy clock loads, diodes, output
           buffers) takes the shares of the cells that drive it
=========  =================================================================

The sum of the units must equal the lane's total within 0.1%, the
unassigned power must stay below 0.1% of the lane, at least 99% of the lane's
pins must be annotated from the SAIF file, and the lane's total must equal
``own-gate-power``'s within 0.5%. Trunk buffers of the clock tree are shared
by the number of flops below them, not by their activity, so a unit with many
gated flops carries trunk power that its own gates never switch.
``make own-power-breakdown-selftest`` renames lane 0's scope in a copy of the
SAIF file and drops the Viterbi detector from the unit map, and both runs
must fail.

5 Clock Gating
==============

``scripts/own/clock_gating.py`` follows the clock pin of every flop of the chip
back through buffers, inverters, multiplexers and the lane boundary. A flop is
behind a clock gate when every path back reaches a ``sg13g2_slgcp`` or
``sg13g2_lgcp`` cell before it reaches a pad, a port or a flop output (the
divider). The check lists the flops by unit and the ungated ones by clock
source, and fails below 90% or when a trace ends on an undriven net.

6 Utilization and Lane Density
==============================

``scripts/check_floorplan.py`` already measures both figures, so
``own-floorplan`` runs it on the databases that the variables name. Before the
clock tree the utilization counts every flop at the size of its scan flop and
adds the cell-area growth that run 36 measured to the routed level, 8.4%
for the lane from its stitched chains and 58.4% for the chip's placed shared
cells (specification section 7). Once the database holds a tree (instances
named ``clkbuf_``) the cells are counted as they are. Fillers and decaps never count. The lane density is the
standard-cell area over the lane core less its SRAMs, halos and gaps.

The same script also checks the lane's scan: every flop is a scan flop, the
chains trace from ``scan_in`` to ``scan_out`` and their lengths lie within
10%. From revision 2.0 every lane flop is in a chain, the bit hold's register
``hold_released`` among them, so ``own-floorplan`` gives no list of flops left
out. The script still takes one (``--unscanned LIST``, one flop a line with its
reason) for a later ECO. The item ``scan_flops`` fails on a flop that is
neither a scan flop nor listed, and on a listed name that is not a flop
outside the chains. ``make own-floorplan-selftest`` adds one plain flop
(``planted_flop``, ``sg13g2_dfrbpq_1``) to a copy of the final lane, and the
check must fail on ``scan_flops`` (section 9).

The script also holds the chip's pads to the interface specification,
section 1 (item ``pad_sides``). It reads the pin table, with each bus
expanded to its bits, the supply pads per side and the table of pads per
side from that section, and fails when any of them cannot be read or when
they disagree. A pad's side is the side of the core that it lies off, and
corner cells and fillers are left out. A signal pad is known by the port on
its ``pad`` pin and must lie on that port's side with the listed pad cell. A
supply pad is known by its master (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` or ``sg13g2_IOPadIOVss``), and each side must hold the
supply pads listed for it. A port without a pad, a pad without a port and a
pad turned unlike the others on its side also fail the item. The order of the
pads along a side is not checked. ``make check-floorplan`` swaps the
``adc_clk`` and ``lock[0]`` pads in a copy of the placed chip, and the check
must fail on ``pad_sides`` (section 9).

6.1 Lane Pins
-------------

The chip keeps release 1.1's floorplan, so a new lane must keep its outline
and every pin's layer, shape and order. ``tests/lane_pins/release_1_1.txt``
lists them, written by ``scripts/lef_pins.py write`` from release 1.1's lane
abstract as run 33 rebuilt it. ``make check-lane-pins`` compares the lane's
``demod_lane.lef`` with that list and names every pin added, lost, moved or
out of order. Its self-test moves the first pin shape by one track (0.84 um)
in a copy of the abstract and must fail with ``changed:``. CI runs it on the
abstract of the placed lane, and ``make own-final`` on the final one.

6.2 Stricter Antenna Deck
-------------------------

The kit's antenna deck counts a partial net as protected when a driver joins
it only through a higher metal. ``make own-antenna`` writes a copy of the
deck under ``build/own/antenna`` at run time, with the ``sed`` edits that the
sign-off command's notes for this kit give, so that a diode protects a
partial net only where it joins it at or below that metal. It runs the copy
on the chip's GDS (about an hour), and ``scripts/own/antenna_ratio.py`` reads
the report. A cumulative metal ratio (``Ant.b``) up to 220 against the deck's
200 may stand, as the notes allow, and is listed. Any other marker fails, as
do a report without the deck's rule categories, a log that does not reach
the last rule and an unparsed value. ``make own-antenna-selftest`` adds one
``Ant.b_Metal2`` marker of ratio 230 to a copy of the last report and must
fail. ``make signoff`` runs both beside the chip's sign-off.

7 Port-Register Skew
====================

``scripts/own/port_skew.tcl`` reads a lane database with a clock tree in
OpenROAD, with the ``func`` constraints, propagated clocks and either the
given SPEF or placement parasitics. The port registers are the flops that
launch to a lane output, or capture from a sample, register, BIST or ``run``
input, through logic alone. Reset, clock and test inputs reach every flop and
are left out.

The lane's timing views give its ports one clock latency, so a port register
far from the others takes margin from the chip paths to and from it. Every
port register must therefore lie within 300 ps of the mean clock arrival of all
port registers, or within 2% of the period where that is larger. The check
runs at the slow and the fast corner and fails when the database has no buffer
in the clock network.

8 Flat Timing and the Lane Views
================================

8.1 Flat Timing
---------------

``make flat-timing`` reads the final netlist and sign-off parasitics of both
levels into one OpenSTA session for each mode and corner
(``scripts/flat_timing.tcl``), with the chip's constraints of that mode and
propagated clocks. The lanes are timed through their own gates, so this check
stands apart from the chip's sign-off, which times the lanes on their Liberty
views. Every path through a lane pin that fails setup or hold (recovery and
removal included) is read. A path is counted as the worst path of one start
point and endpoint pair. The number of paths taken at each endpoint starts at
16 and doubles until no endpoint fills it, and a session stops with an error
above 4096.

The failing paths are grouped as given below, and each group gives its count
of paths and endpoints, its worst slack and its total slack.

===========  =====================================================================
Field        Meaning
===========  =====================================================================
start class  start pin with bus indices and lane numbers folded, for example
             ``u_core.soft_reset[*]$_DFF_PN0_/Q``
end class    level of the endpoint (``lane``, ``chip`` or ``port``) and its cell
             pin, for example ``lane sg13g2_sdfrbpq_1/RESET_B``
check        ``setup``, ``hold``, ``recovery`` or ``removal``, as OpenSTA names
             the check at the endpoint
===========  =====================================================================

The tables and the five worst paths of each path group are written to
``build/chip/reports/flat/MODE_CORNER.txt``. A session fails when any path
across the lane boundary fails, and the target runs all eight sessions before
it fails.

8.2 Views Against Flat Timing
-----------------------------

``scripts/view_timing.tcl`` times the chip's final netlist with the lane's
Liberty view of the corner and the chip's sign-off parasitics, under the same
constraints, which is how the chip's sign-off sees the lanes. Both sessions
write the worst setup-side and hold-side slack through every lane pin.
``scripts/views_vs_flat.py`` compares them by pin class (the lane port with its
bus index folded, so that ``rst_n`` is a class of its own) and writes
``build/chip/reports/flat/views_vs_flat.txt``. For every mode, corner and class
it gives the check on each side, the worst slack on each side and the flat
slack less the view slack, so a negative difference marks an optimistic view.
The clock pin and the view's supply pins carry no data path and are left out.

A lane pin fails when a path through it fails in flat timing while every path
through it passes on the views, or no path through it is timed on the views.
The target fails when any lane pin fails in any mode and corner. The flat
session gives single pins only for the classes that fail flat, because a pin
of a passing class cannot fail this rule.

The rule catches an optimistic view only where flat timing fails. A view that
is optimistic at a pin whose flat paths still pass shows as a negative
difference and does not fail the target. A view whose ``rst_n`` recovery
constraint is 0, for example, fails the target only while flat recovery at
``rst_n`` fails as well.

The make variables of both checks are given below.

==================  ===================================  ===========================
Variable            Meaning                              Default
==================  ===================================  ===========================
``CHIP_SIGNOFF``    chip sign-off run folder             ``build/signoff/chip_full``
``LANE_SIGNOFF``    lane sign-off run folder             ``build/signoff/lane``
``LANE_TIMING``     folder of ``demod_lane_CORNER.lib``  ``build/lane``
==================  ===================================  ===========================

``make signoff`` runs the target with ``build/signoff/chip`` and
``build/signoff/lane``. The eight sessions of run 16's build took 7.5 min
together, 40 s to 70 s for each flat session and about 3 s for each view
session.

8.3 Signal Layers of the Routed Chip
------------------------------------

The sign-off routing row for the top layer flags the 48 port nets because
their bond pads and pad cells have pins on TopMetal2, although no wire of those
nets runs there. ``make own-top-layer`` (``scripts/own/top_layer.py``) stands
in for that row. It reads the routed chip and fails on any signal wire or via
on TopMetal2, on any TopMetal2 pin of a signal net that does not belong to a
bond pad or a pad cell, and on any signal wire over the keep-out. It lists
every TopMetal2 pin of a signal net, so the record can show that each flagged
shape is a pad's pin. ``make own-top-layer-selftest`` adds one TopMetal2 wire to
a copy of the chip with ``scripts/own/plant_top_wire.py`` and requires the check
to fail with ``signal wire shapes on TopMetal2``. On run 16's chip the check
passes with 96 pins (48 bond pads and the 48 pad cells under them), and the
planted copy fails.

8.4 TopMetal2 Space Beside Wide Lines
-------------------------------------

The kit's rule manual, section 5.25, recommends 5.0 um of space beside a
TopMetal2 line wider than 5.0 um wherever two lines run side by side for
more than 50.0 um (rule TM2.bR). The sign-off's ``drc`` leaves the kit's
recommended rules out, and the kit's deck checks this one only between a
wide line and a narrower one. ``signoff/rules/topmetal2_wide_space.drc``
checks both cases: the space and notch between wide parts, the parts that
survive an opening by half the width, and the separation of any line from a
wide part. The chip's sign-off configuration names it as its own deck, so
each marker is an item of the chip's ``drc`` check. The lane draws nothing
on TopMetal2.

``make own-deck`` runs the deck on the chip's GDS alone
(``scripts/own/run_deck.py``), and fails on any marker, on a KLayout error
and on a report that lists no ``TM2.bR`` category. ``make
own-deck-selftest``, which CI runs, plants two layouts that break the rule
(two 10 um lines 3 um apart, and a 10 um and a 4 um line 3 um apart, each
over 60 um) and requires two markers, and four that keep it (5 um apart,
3 um apart over 45 um, two 4 um lines, and two 4 um lines that end on a
10 um line) and requires none (``scripts/own/plant_topmetal2.py``).

9 Fault Checks
==============

``make own-selftest`` plants one fault in a copy of each input under
``build/own/selftest`` and requires the check to fail with the message given
below. A check that fails for any other reason, such as a missing file, fails
the self-test.

===========  ==========================================================  ====================================
Check        Planted fault                                               Failure expected
===========  ==========================================================  ====================================
reset        lane ``bit_data`` flop with ``RESET_B`` tied high           ``bit_data first unknown``
scan         sample lane with the scan input of one cell tied low        ``1 of 2 chains do not shift``
scan         sample lane description with two cells of a chain swapped   ``off the described order``
scan         sample chip description with its two lane segments swapped  ``off the described order``
scan enable  lane scan netlist, one flop's ``D`` on ``scan_in[0]``            ``scan input ports reach other pins``
scan enable  chip scan netlist, one ``SCE`` moved to the test_mode net     ``scan enables not driven by``
scan enable  chip scan netlist, one flop's ``D`` on a lockup output          ``lockup latches reach other pins``
gating       every clock gate of both netlists made a buffer             ``of flops behind a clock gate``
power        the same netlists, with the stored trace                    ``missed: idle over full load``
gate power   trace folder without the idle window's SAIF files           ``no SAIF for window idle``
gate power   trace log with the idle window opened 1 us late             ``window idle was traced from``
gate power   lane netlist with every cell instance renamed               ``of pins annotated in window``
breakdown    full-load SAIF with lane 0's scope renamed                  ``pins not annotated``
breakdown    unit map without the Viterbi detector                       ``unassigned power``
IR drop      gate-level result with every lane at ten times its power    ``over the limit: chip VDD``
density      placed lane with a blockage over a fifth of its core        ``FAIL  floorplan_lane/density``
utilization  placed chip without a lane database                         ``FAIL  floorplan_chip/utilization``
scan flops   final lane with one plain flop added                        ``not scan flops and not listed``
pad sides    placed chip, pads of ``adc_clk`` and ``lock[0]`` swapped    ``FAIL  floorplan_chip/pad_sides``
lane pins    lane abstract with its first pin shape moved by 0.84 um     ``changed:``
antenna      last report with one ``Ant.b_Metal2`` marker of ratio 230   ``over    Ant.b_Metal2     planted``
skew         trial tree with the ``lock`` register on the clock root     ``from the mean, over``
TM2.bR       10 um lines 3 um beside a 10 um and a 4 um line over 60 um  ``DECK FAIL: TM2.bR: 2 markers``
===========  ==========================================================  ====================================

The ``scan flops`` row runs in ``make own-floorplan-selftest`` and the
``lane pins`` row in ``make check-lane-pins``, both part of ``make
own-final``. The ``pad sides`` row runs in ``make check-floorplan``, which CI
runs on the placed chip. The ``antenna`` row runs in ``make
own-antenna-selftest`` and the ``TM2.bR`` row in ``make own-deck-selftest``,
which CI runs.

``make flat-timing-selftest`` plants its fault in a copy of the lane's slow
parasitics under ``build/own/selftest/flat``. The first resistor from the
``smp_i[0]`` port is raised from 40.5 ohm to 400 kohm, which flat timing reads
and the lane views do not. The flat and view sessions then run in ``func`` at
the slow corner, and the comparison must fail with ``func slow passes on the
views, fails flat: u_core.u_lane0/smp_i[0] (setup)``. On run 16's build the
comparison fails there as well as at the four pins of section 10, and flat
``smp_i`` slack falls from 5.086 ns to -5.859 ns.

The gate-level faults reuse the trace of the last ``own-gate-power`` run in
``build/own/gate_power`` through ``--saif-dir``, so no new simulation is
needed, and ``make own-gate-power-selftest`` runs them alone.

The scan check runs on two small scan netlists in ``tests/cases`` with their
descriptions, until the scan stages write their own. ``scan_sample.v`` stands
for a lane, with a clock gate and a lockup latch, and ``scan_sample_chip.v``
places it under ``u_core.u_lane0`` behind two chip segments with lockup
latches. The skew check runs on a trial tree that ``scripts/own/skew_trial_tree.tcl``
builds with stock settings on a copy of the placed lane
(``build/own/trial/7_cts.odb``), until the lane flow builds its tree.

10 Results
==========

The own checks of run 16 ran on the final netlists and databases of both
levels, and their figures are in that run's record. The figures of run 10 are
given below. They come from the synthesized
netlists and the placed databases, so every power figure is an estimate. The
skew was read on the trial tree, because the lane flow has no tree yet, and no
scan netlist of the design exists yet.

===================================  ===============================  ===================
Figure                               Measured                         Limit
===================================  ===============================  ===================
outputs X or Z after reset           0 of 9 (lane), 0 of 7 (chip)     none
idle over full load                  0.008                            at most 0.15
one lane over full load              0.349                            at most 0.45
S / L                                0.044                            below 0.64
SRAMs enabled at idle                none                             none
SRAMs enabled at one-lane load       the three of ``u_lane0``         ``u_lane0`` only
flops behind a clock gate            8,733 of 8,824 (99.0%)           at least 90%
core utilization                     54.3% (45.3% as placed)          53% +- 1.5%
lane free-area density               53.0%                            at most 60%
port-register skew, trial tree       0.293 ns slow, 0.143 ns fast     300 ps from mean
scan shift, sample netlists          4 chains of 5 and 7 cells shift  every chain
===================================  ===============================  ===================

10.1 Flat Timing of Run 16
--------------------------

Flat timing and its comparison with the lane views were run on run 16's build
with the scripts of commit 71cf31f (``make flat-timing`` with
``CHIP_SIGNOFF=build/signoff/chip``). The figures across the lane boundary are
given below. The bist mode gives the func figures and the capture mode gives
the shift figures, to the last digit.

==============  ======  ========================  ===========
Modes           Corner  Setup, worst and failing  Hold, worst
==============  ======  ========================  ===========
func, bist      slow    -2.165 ns, 5,552 paths    +0.604 ns
func, bist      fast    +2.730 ns, none           +0.231 ns
shift, capture  slow    +16.374 ns, none          +0.604 ns
shift, capture  fast    +18.389 ns, none          +0.231 ns
==============  ======  ========================  ===========

The 5,552 failing paths end at 2,828 endpoints and fall into the groups below.
The recovery paths all enter through lane 2's ``rst_n``, since the flat slack
at the ``rst_n`` pins of lanes 0 and 1 is +1.603 ns and +1.289 ns. The setup
paths leave every lane through ``bit_valid``.

=======================================================  =================================  ========  =====  ==========  ==========
Start class                                              End class                          Check     Paths  Worst (ns)  Total (ns)
=======================================================  =================================  ========  =====  ==========  ==========
``u_core.soft_reset[*]$_DFF_PN0_/Q``                     lane ``sg13g2_sdfrbpq_1/RESET_B``  recovery  2,801  -2.165      -2,621.899
``u_core.u_clock_reset.u_core_reset.u_sync.u_stage2/Q``  lane ``sg13g2_sdfrbpq_1/RESET_B``  recovery  2,702  -1.907      -1,909.563
``u_core.u_lane*/tracking$_DFF_PN0_/Q``                  chip ``sg13g2_slgcp_1/GATE``       setup     12     -1.869      -10.838
``u_core.u_lane*/u_viterbi.bit_valid$_DFF_PN0_/Q``       chip ``sg13g2_slgcp_1/GATE``       setup     9      -1.627      -8.322
``u_core.u_lane*/tracking$_DFF_PN0_/Q``                  chip ``sg13g2_sdfrbpq_1/D``        setup     14     -1.433      -9.974
``u_core.u_lane*/u_viterbi.bit_valid$_DFF_PN0_/Q``       chip ``sg13g2_sdfrbpq_1/D``        setup     12     -1.191      -6.932
``u_core.soft_reset[*]$_DFF_PN0_/Q``                     lane ``sg13g2_sdfrbpq_2/RESET_B``  recovery  1      -0.793      -0.793
``u_core.u_clock_reset.u_core_reset.u_sync.u_stage2/Q``  lane ``sg13g2_sdfrbpq_2/RESET_B``  recovery  1      -0.535      -0.535
=======================================================  =================================  ========  =====  ==========  ==========

Run 16's record gives 1,026 failing paths of 2,003. That count came from the
earlier script, which took at most 1,000 paths of each path group.

10.2 Views Against Flat Timing of Run 16
----------------------------------------

The comparison fails in func and bist at the slow corner, at the four pins
below, and passes in the other six modes and corners. Run 16's views still
name the ``rst_n`` checks setup and hold.

============================  ==========  =========  ====================
Pin                           Views (ns)  Flat (ns)  Flat less views (ns)
============================  ==========  =========  ====================
``u_core.u_lane2/rst_n``      +1.961      -2.165     -4.126
``u_core.u_lane0/bit_valid``  +1.288      -1.420     -2.708
``u_core.u_lane1/bit_valid``  +0.844      -1.869     -2.713
``u_core.u_lane2/bit_valid``  +1.831      -0.879     -2.710
============================  ==========  =========  ====================

The views are optimistic for most classes on the setup side. The largest
differences by class are -4.126 ns at ``rst_n`` and -2.990 ns at ``smp_valid``
at the slow corner, and -1.297 ns at ``rst_n`` at the fast corner. On the hold
side the views are optimistic by up to 0.418 ns (``smp_q``, slow) and 0.170 ns
(``smp_q``, fast), while flat hold passes. At lane 1's ``bit_valid`` the view
gives 2.426 ns from the lane's ``clk`` pin to the output, while flat timing
gives about 5.1 ns over the same stretch. The flat path has the ``tracking``
flop's clock 1.9 ns after the lane pin and an ``sg13g2_inv_1`` driving
0.181 pF at a slew of 1.142 ns. The cause was found afterwards: the view
session extracted the lane but never read the result back, so the views were
written with no wire on any net. From run 17 the session writes the
extraction as SPEF and reads it back, scaled by corner, and the slow view
gives 4.12 ns from ``clk`` to ``bit_valid`` at no load.

The lane's slow view was also edited by hand once, with its ``rst_n`` checks
renamed recovery and removal and the recovery constraint set from 0.693 ns to
0. The views' ``rst_n`` slack rose from +1.961 ns to +2.655 ns, and the
comparison failed at the same four pins as with the real view. On this build
the edit therefore adds no failure, because flat recovery at lane 2's
``rst_n`` already fails (section 8.2).
=======
10.3 Gate-Level Power and IR Drop on Run 16's Build
---------------------------------------------------

``own-gate-power`` and ``own-ir`` were tried on run 16's final netlists,
databases and sign-off output, with the scripts of commit 7c49f73. The figures
below come from that trial and will change with the next build.

The RTL has changed since run 16 (commit 85a207b, the lane reset launch and
the byte packer's grant). Its workload run opens the full-load window at
1,970,624.7 ns, and the gate-level run of run 16's netlists opens it at
1,970,590.0 ns, so the check failed on the FIGURE lines, as it must. The trial
therefore took its windows from a run of the bench on the RTL before commit
85a207b, made with ``scripts/run_bench.sh --fault`` and a patch that undoes
that commit's RTL::

    make own-gate-power GATE_POWER_BENCH_LOG=build/own/bench_before_85a207b.log
    make own-ir

A build from nothing took 191 s on four jobs, and the whole check then took
7 min. The gate-level run took 140 s to 180 s for 2,504 us of simulated time,
and ``own-ir`` took 24 s to 36 s. In every
window all 245,753 leaf pins were annotated, none of them a clock pin left
out. The power of each window is given below.

==========  ========  ========  ========  ========  ========  ========  ======  ======
Window      Total     Cells     Shared    Lane 0    Lane 1    Lane 2    SRAMs   Pads
==========  ========  ========  ========  ========  ========  ========  ======  ======
full load   66.461    56.664    4.777     17.347    17.284    17.255    2.122   7.674
one lane    30.508    22.503    4.687     17.423    0.209     0.185     0.711   7.294
idle        11.638    4.196     4.181     0.005     0.005     0.005     0.001   7.440
==========  ========  ========  ========  ========  ========  ========  ======  ======

All figures are in mW, and the lanes are their standard cells only. The
stopped lanes draw 5 uW each at idle, so the gated clocks count as stopped.
The checks passed as follows, with the RTL-annotated figures of run 16 beside
them.

==============================  ======================  =============  ================
Figure                          Gate level              RTL (run 16)   Limit
==============================  ======================  =============  ================
idle over full load             0.074                   0.036          at most 0.15
one lane over full load         0.397                   0.376          at most 0.45
S / L                           0.276                   0.13           below 0.64
SRAMs enabled at idle           none                    none           none
SRAMs enabled at one-lane load  ``u_lane0``             ``u_lane0``    ``u_lane0`` only
flops behind a clock gate       8,958 of 9,049 (99.0%)  99.0%          at least 90%
==============================  ======================  =============  ================

The full-load comparison of section 4.7 is given below in mW. The RTL column
is run 16's ``own-power`` result, which read neither the lane's SPEF nor the
chip constraints.

==============  ==========  ========  =======
Row             Gate level  Sign-off  RTL
==============  ==========  ========  =======
chip total      66.461      65.315    121.830
standard cells  56.664      55.501    118.951
lane 0 cells    17.347      16.955    39.221
shared cells    4.777       4.634     4.768
SRAMs           2.122       2.141     1.456
pads            7.674       7.673     1.423
==============  ==========  ========  =======

The gate-level figures lie within 3.1% of sign-off's in every row, the
shared cells being furthest. The RTL check gives a lane 2.3 times its
gate-level power. Its logic takes the activity that OpenSTA propagates from
the flops with every input independent, and the difference was not broken
down further.

The static drop at full load is given below. Lane 0 drew the most power and
set the lane's activity. The two VSS feed points at the north and south pads
moved 28.3 um and 29.3 um from their TopMetal1 straps to the TopMetal2 ring.
The other six lay on TopMetal2.

=====  ====  ========  ========  ======  =====
Level  Rail  Power     Drop      Drop    Limit
=====  ====  ========  ========  ======  =====
lane   VDD   18.10 mW  0.762 mV  0.064%  0.4%
lane   VSS   18.10 mW  1.46 mV   0.122%  0.4%
chip   VDD   58.70 mW  13.6 mV   1.133%  1.2%
chip   VSS   58.70 mW  5.05 mV   0.421%  1.2%
=====  ====  ========  ========  ======  =====

At 1.25 times full load the sums are 1.496% on VDD and 0.678% on VSS, against
2%. The chip's VDD drop leaves 0.067% of its own limit. Sign-off reported the
lane at 0.053% and the chip at 1.06% (run 16). The lane's VSS drop here is 2.3
times sign-off's lane figure; run 32 found the reason in the layer
resistances that the database holds (section 4.8). The chip's power
here leaves out the pads, and the lane's includes its SRAMs.

Each planted fault of ``make own-gate-power-selftest`` failed with its
expected message. ``make own-selftest`` and ``make own`` were not run as a
whole in this trial.

10.4 Run 20
-----------

``make signoff`` of run 20 (a clean checkout of commit ba31b3a) ran every own
check and flat timing on the final databases, and each passed. The figures are in record 20. The chip's VDD drop
fell to 0.975% with the redrawn grid of run 19 (1.133% above), and at 1.25
times full load the sums are 1.321% on VDD and 0.667% on VSS. Flat timing
passes across the lane pins in every mode and corner, while the whole chip
read flat misses hold by 0.019 ns at the fast corner on one chip path that
sign-off passes, as record 20 describes.

10.5 Run 22
-----------

``make signoff`` of run 22 (a clean checkout of commit 601d305 on a replaced
machine) ran every own check and flat timing on the final databases, and each
passed, with the figures of run 20 to within 0.1 point (record 22). The whole
chip read flat misses hold at the fast corner by 0.028 ns on the same path as
in run 20. Record 22 shows the cause of the difference from sign-off: flat
timing reads the kit's standard-cell Liberty (revision 0.1.4) and sign-off the
flow platform's copy (revision 0.1.3); with the platform's copy the flat
reading of that path equals sign-off's, +0.019 ns.

10.6 Runs 23 and 24
-------------------

``make signoff`` of run 23 (commit 9172a65, run 22's databases) and of run 24
(commit 28ba5fd, with the chip's routed hold repair) ran every own check and
flat timing on the final databases, and each passed in both runs (record 23).
In run 24 the whole chip read flat passes hold in every mode and corner,
+0.044 ns at the fast corner, where runs 20 to 23 gave -0.028 ns in ``func``
and ``bist``; its setup is +0.066 ns at the slow corner against sign-off's
+0.201 ns on the same databases. The gate-level power moved by less than
0.01 mW in each window, and the other own figures did not change.

10.7 Run 26
-----------

``make signoff`` of run 26 (a clean checkout of commit fe5bf8e into an empty
build folder, with ``make -j 4``) ran every own check and flat timing on the
final databases. Each passed except the IR check, which started before the
gate-level power run had written its power file and failed on the missing
input. Run alone afterwards it passed with lane 0.125%, chip 0.983% and
1.331% at 1.25 times full load, and ``make own`` now runs it after the power
run. Gate-level power gave idle 8.3% and one lane 40.1% of full load, with
99.0% of flops gated. Flat timing now reads the standard-cell Liberty that
sign-off reads, and the whole chip read flat gives setup +0.204 ns and hold
+0.034 ns (record 26).

10.8 Run 32
-----------

Run 32 ran ``own-final`` and flat timing on run 31's ECO databases at commit
defb6c8, with the floorplan check's list of unscanned flops and the IR check
on the technology LEF's resistances (record 32). Every check passed, and
every self-test in ``own-final`` failed as intended: the lane cell with one
shape moved and on release 1.1's chip GDS, and the floorplan check without
the list and with a list naming ``tracking``. The IR check gave lane 0.054%,
chip 0.450% and 0.631% at 1.25 times full load; on the same power it gave
release 1.1's chip 0.450% too, where the values stored in that database
gave 0.983% (run 26 above). The ten-times-power fault still failed with
4.496% on VDD for the sum. Flat timing repeated run 31's figures: across the
lane pins setup +0.418 ns and hold +0.227 ns, the whole chip setup +0.179 ns
and hold +0.033 ns.
