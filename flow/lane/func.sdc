# =============================================================================
# func.sdc
# Lane constraints in functional mode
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
# Functional mode holds both scan controls low, so that the scan muxes and the
# clock gates' test pins drop out of the timed paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] ports.sdc]
