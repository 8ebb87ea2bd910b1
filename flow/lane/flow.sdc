# =============================================================================
# flow.sdc
# Lane constraints for clock tree and repair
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
# scan_en and test_mode are left free, so that the flow times the functional
# and the shift paths together and repairs hold on both. Sign-off holds them
# in each mode by case analysis.

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] ports.sdc]

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------
# With the scan controls free, scan_en and test_mode reach every flop's scan
# enable and clock gate. They get the whole period from the clock edge, so
# that their trees are built and held to hold without ever turning critical.
set_input_delay {*}$outside -max 0.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
