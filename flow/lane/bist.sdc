# =============================================================================
# bist.sdc
# Lane constraints in at-speed memory BIST
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set period 8.6806
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# BIST runs with the scan controls low, as in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chip selects this lane for the whole March run, so only the BIST side
# of the memory port muxes is timed here.
set_case_analysis 1 [get_ports bist_select]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] ports.sdc]
