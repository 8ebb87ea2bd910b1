# =============================================================================
# timing.tcl
# Chip timing on the ECO lane's views, one mode and corner
# =============================================================================
source flow/kit.tcl
set_thread_count 1
set chip_build $::env(CHIP_BUILD)
set lane_build $::env(LANE_BUILD)
set mode       $::env(MODE)

# -----------------------------------------------------------------------------
# Views of the corner
# -----------------------------------------------------------------------------
read_liberty $stdcell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_liberty $io_lib
read_liberty $lane_build/demod_lane_$corner.lib
read_db $chip_build/final.odb

read_sdc flow/chip/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $chip_build/final_$corner.spef

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# Slew and load limits are left to sign-off, whose port drivers and board
# loads the flow's constraints do not hold.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set verdict   [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "PASS"}]

sta::with_output_to_variable setup_paths {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3
}
sta::with_output_to_variable hold_paths {
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3
}

# The report is written last, so that a session that stops leaves none.
set report [open $chip_build/reports/eco_timing_${mode}_$corner.txt w]
puts $report [format "%-4s chip %-8s %-8s setup WNS %7.3f ns TNS %8.3f ns, hold WNS %7.3f ns TNS %8.3f ns" \
    $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $report ""
puts $report "Lane views from $lane_build, chip from $chip_build/final.odb with final_$corner.spef."
puts $report $setup_paths
puts $report $hold_paths
close $report
