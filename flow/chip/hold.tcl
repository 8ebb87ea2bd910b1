# =============================================================================
# hold.tcl
# Chip hold repair in one mode at one corner
# =============================================================================
set level  chip
set top    singida_chip
set mode   $::env(MODE)
set checkpoint $::env(CHECKPOINT)
source flow/load.tcl

read_sdc flow/chip/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use [get_lib_cells -quiet $dont_use]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# One corner is loaded here, so buffers go only where hold fails by more
# than the margin, and the next stage checks setup again.
set_dont_touch [get_cells u_core.u_clock_reset.u_div_buffer.u_buf]
set reports build/chip/reports
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
repair_timing -hold -hold_margin 0.1 -max_utilization 85

# A hold buffer has the drive of the smallest cell, and some land on long
# wires (350 fF at the slow corner in run 15), so their nets are repaired.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]

set report $reports/hold_${mode}_$corner.txt
set summary [open $report w]
puts $summary [format "chip %-8s %-5s after tree: hold WNS %7.3f ns before repair, %7.3f ns after" $mode $corner $before $after]
close $summary
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $report
puts [exec head -1 $report]

write_db $::env(OUTPUT)
