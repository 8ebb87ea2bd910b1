# =============================================================================
# shift.sdc
# Lane constraints in scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set period 40.0
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift holds test_mode and scan_en high, which opens every clock gate and
# turns each scan flop to its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] ports.sdc]
