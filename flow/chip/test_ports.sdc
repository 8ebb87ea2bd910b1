# =============================================================================
# test_ports.sdc
# Tester drivers, loads and budgets in shift and capture
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Data pins against the test clock
# -----------------------------------------------------------------------------
set test_inputs  [get_ports {adc_i[*] adc_q[*] spi_mosi spi_cs_n}]
set test_outputs [get_ports {out_data[*] out_lane[*] out_valid spi_miso}]
set_input_delay  -clock clk_core -max [expr {0.30 * $test_period}] $test_inputs
set_input_delay  -clock clk_core -min 0.0                          $test_inputs
set_output_delay -clock clk_core -max [expr {0.30 * $test_period}] $test_outputs
set_output_delay -clock clk_core -min 0.0                          $test_outputs

# -----------------------------------------------------------------------------
# Reset and status pins
# -----------------------------------------------------------------------------
# The tester holds rst_n steady while it clocks. Its path to the reset pins,
# which no synchronizer guards in test mode, is bounded by the test period.
# The bound names its ends, the registers' reset pins and the lanes' rst_n
# pins, so that it leaves out inputs that drive nothing (antenna diodes,
# whose number on the reset nets differs from one build to the next).
set reset_pins [concat [all_registers -async_pins] [get_pins {u_core.u_lane*/rst_n}]]
set_max_delay $test_period -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_pins

# The lock flags are levels that nothing samples in test. Their path from the
# lane flops to the pads is bounded by the test period.
set_max_delay $test_period -ignore_clock_latency -to [get_ports {lock[*]}]
set_false_path -hold -to [get_ports {lock[*]}]
