# =============================================================================
# func.sdc
# Chip constraints in functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
set core_period 8.6806
create_clock -name clk_core -period $core_period [get_ports clk_core]

# -----------------------------------------------------------------------------
# Divided clock and its forwarded copies
# -----------------------------------------------------------------------------
# clk_div is defined on the buffer after the divider flop, because a clock on
# the flop's own output stops the clock tree builder.
create_generated_clock -name clk_div -divide_by 4 -source [get_ports clk_core] \
    [get_pins u_core.u_clock_reset.u_div_buffer.u_buf/X]

# adc_clk and out_clk leave through their pads, so each is a generated clock
# on its port, and the ADC and board timing counts from there.
set div_root [get_pins u_core.u_clock_reset.u_div_mux.u_mux/X]
create_generated_clock -name adc_clk -divide_by 1 -source $div_root [get_ports adc_clk]
create_generated_clock -name out_clk -divide_by 1 -source $div_root [get_ports out_clk]

# -----------------------------------------------------------------------------
# SPI clock
# -----------------------------------------------------------------------------
create_clock -name clk_spi -period 80.0 [get_ports spi_sclk]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds both test pins low, which selects the divided and SPI
# clocks at the test muxes and keeps the scan paths out of timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Board drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# ADC bus (adc_clk)
# -----------------------------------------------------------------------------
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -max 14.0 $adc_inputs
set_input_delay -clock adc_clk -min 2.0  $adc_inputs

# -----------------------------------------------------------------------------
# Output bus (out_clk)
# -----------------------------------------------------------------------------
set bus_outputs [get_ports {out_data[*] out_lane[*] out_valid}]
set_output_delay -clock out_clk -max 15.0 $bus_outputs
set_output_delay -clock out_clk -min 0.0  $bus_outputs

# -----------------------------------------------------------------------------
# SPI (clk_spi)
# -----------------------------------------------------------------------------
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock clk_spi -max 40.0 $spi_inputs
set_input_delay  -clock clk_spi -min 0.0  $spi_inputs
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0  [get_ports spi_miso]

# Frame fields cross from clk_spi into clk_core behind the synchronized
# frame-done toggle. Only the data path is bounded, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# The response word is loaded in clk_core during the frame gap and only read
# out on spi_miso while spi_sclk runs, so its path to the pin gets one SPI
# period in place of a core-to-SPI check.
set_max_delay 80.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports spi_miso]
set_false_path -hold -from [get_clocks clk_core] -to [get_ports spi_miso]

# -----------------------------------------------------------------------------
# Reset and status pins
# -----------------------------------------------------------------------------
# rst_n asserts asynchronously and is released through synchronizers, so its
# path to every reset pin is bounded by one core period and has no hold check.
# The bound names its ends: the registers' reset pins and the lanes' rst_n
# pins. Without -to, OpenSTA also ends these paths on every input that drives
# nothing, such as an antenna diode, and the router places a different number
# of diodes on the reset nets from one build to the next.
set reset_pins [concat [all_registers -async_pins] [get_pins {u_core.u_lane*/rst_n}]]
set_max_delay $core_period -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_pins

# The lock flags are levels that the board reads without a clock, and a lane
# changes its flag at most once a symbol (56 core cycles or more). The 4 mA
# pad alone takes about 9.5 ns into the 10 pF board load at the slow corner,
# so the path from each lock flop to its pad is bounded by four core periods.
set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -to [get_ports {lock[*]}]
set_false_path -hold -to [get_ports {lock[*]}]

# -----------------------------------------------------------------------------
# Scan paths
# -----------------------------------------------------------------------------
# The scan inputs, the lockups and the lanes' chain entries carry data only
# while scan_en is high, which this mode holds low, so they are not timed
# between the synchronous clocks. make own-scan-enable checks that scan_en
# alone selects those pins: every SCE and every lane's scan_en comes from the
# scan_en pad through buffers, and a lane's scan_in pins feed only SCD pins.
set scan_inputs [concat \
    [get_pins -quiet -filter "full_name !~ u_core.u_spi_slave.*" {*/SCD scan_lockup_*/D}] \
    [get_pins -quiet {u_core.u_lane*/scan_in*}]]
set_false_path -from [get_clocks {clk_core clk_div adc_clk}] -to $scan_inputs

# Where a chain passes from a clk_core flop into the SPI flops, it is an
# asynchronous crossing in this mode, bounded by one core period like the
# frame fields. The way back is bounded by the clk_spi to clk_core limit.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins -quiet {u_core.u_spi_slave.*/SCD}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins -quiet {u_core.u_spi_slave.*/SCD}]
