# =============================================================================
# route.tcl
# Lane fill, detailed route and extracted timing
# =============================================================================
set checkpoint build/lane/7_groute.odb
source flow/lane/corners.tcl

set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set reports build/lane/reports

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fill goes in ahead of the router, which then routes around it cleanly. It
# holds no decap cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

set drc_report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]

# Extraction drops the router's patches, so the database is written first.
write_db build/lane/8_route.odb

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# One extraction serves both corners here. Sign-off extracts each corner with
# its own RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/lane/8_route.spef
foreach repair_corner $repair_corners {
    read_spef -corner $repair_corner build/lane/8_route.spef
}

write_corner_summary $reports/route_summary.txt route
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt

set summary [open $reports/route_summary.txt a]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "antenna nets" $antenna_nets]
close $summary
