# =============================================================================
# groute.tcl
# Lane global route, congestion by layer and routed timing
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/5_place.odb
source flow/load.tcl

read_sdc flow/lane/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Metal2 and Metal3 keep room for pin access, which leaves the detailed
# router less to repair on them.
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set reports build/lane/reports

# Only the router's final table gives the overflow by layer, so its messages
# are kept. tee takes the command as a list.
tee -quiet -variable route_log [list \
    global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt]

# -----------------------------------------------------------------------------
# Overflow by layer
# -----------------------------------------------------------------------------
# The router's final table gives each layer's resource, demand and overflow,
# and ends on the total.
set table_start [string first "Final congestion report:" $route_log]
if {$table_start < 0} {
    error "global_route printed no congestion table"
}
set table {}
foreach line [split [string range $route_log $table_start end] "\n"] {
    lappend table $line
    if {[string match Total* $line]} {
        break
    }
}
regexp {(\d+)\s*$} [lindex $table end] -> overflow
set congestion [open $reports/groute_congestion.txt w]
puts $congestion [join $table "\n"]
close $congestion

# -----------------------------------------------------------------------------
# Timing on global-route parasitics at the slow corner
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/groute_setup.txt

set summary [open $reports/groute_summary.txt w]
puts $summary [format "%-24s %10.3f ns" "worst setup slack"    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %10.3f ns" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %10d"      "global-route overflow" $overflow]
close $summary
puts [exec cat $reports/groute_summary.txt]

# An overflowing route would only hand its overflow on, so the stage stops
# before it writes the database.
if {$overflow > 0} {
    error "global route overflows by $overflow; see $reports/groute_congestion.txt"
}
write_db build/lane/6_groute.odb
