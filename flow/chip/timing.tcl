# =============================================================================
# timing.tcl
# Chip placed timing in one mode at the slow corner
# =============================================================================
set level      chip
set top        singida_chip
set checkpoint build/chip/5_place.odb
source flow/load.tcl

# A session keeps every constraint that it reads, so each mode runs in a
# session of its own.
set mode $::env(MODE)
read_sdc flow/chip/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# Clocks are still ideal, so hold is only indicative until the tree is built.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set report build/chip/reports/place_$mode.txt
set summary [open $report w]
puts $summary [format "chip %-8s slow, placed: setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns (ideal clocks)" \
    $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
