# =============================================================================
# capture.sdc
# Lane constraints in scan capture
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
# Capture keeps test_mode high with scan_en low, so the functional paths are
# timed on the 25 MHz test clock with every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] ports.sdc]
