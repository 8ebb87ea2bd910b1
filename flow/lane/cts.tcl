# =============================================================================
# cts.tcl
# Lane clock tree and timing repair at two corners
# =============================================================================
set checkpoint build/lane/5_scan_chains.odb
source flow/lane/corners.tcl

read_sdc flow/lane/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells -quiet $dont_use]

set reports build/lane/reports

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The kit's Liberty allows a fanout of 8 on every net, clock nets included,
# so no leaf cluster may hold more than 8 sinks.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 \
    -repair_clock_nets
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement
report_clock_skew -digits 3 > $reports/cts_skew.txt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
estimate_parasitics -placement
write_corner_summary $reports/cts_before_repair.txt tree

repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75
detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -placement
write_corner_summary $reports/cts_summary.txt cts
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db build/lane/6_cts.odb
