# =============================================================================
# ports.sdc
# Lane port drivers, loads and budgets for every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set sample_inputs   [get_ports {smp_i[*] smp_q[*] smp_valid}]
set register_inputs [get_ports {reg_addr[*] reg_wdata[*] reg_write reg_read}]
set bist_inputs     [get_ports {bist_select bist_addr[*] bist_write bist_read bist_data}]
set control_inputs  [get_ports {rst_n run}]
set scan_inputs     [get_ports {scan_in[*]}]
set test_inputs     [get_ports {test_mode scan_en}]

set register_outputs [get_ports {reg_rdata[*] reg_rvalid}]
set bist_outputs     [get_ports {bist_fail[*] bist_done}]
set bit_outputs      [get_ports {bit_data bit_valid}]
set status_outputs   [get_ports {lock idle}]
set scan_outputs     [get_ports {scan_out[*]}]

set timed_inputs  [concat $sample_inputs $register_inputs $bist_inputs $control_inputs $scan_inputs]
set timed_outputs [concat $register_outputs $bist_outputs $bit_outputs $status_outputs $scan_outputs]

# The lane's own timing views are written without the clock driver, because
# the chip times its clock tree up to the lane pin itself.
if {![info exists ::lane_view]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $timed_inputs $test_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Budgets at the mean register clock arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set input_budget  [expr {0.40 * $period}]
set output_budget [expr {0.40 * $period}]

set_input_delay  {*}$outside -max $input_budget  $timed_inputs
set_input_delay  {*}$outside -min 0.0            $timed_inputs
set_output_delay {*}$outside -max $output_budget $timed_outputs
set_output_delay {*}$outside -min 0.0            $timed_outputs
