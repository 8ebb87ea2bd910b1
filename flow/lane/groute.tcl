# =============================================================================
# groute.tcl
# Lane global route, antenna repair and routed timing
# =============================================================================
set checkpoint build/lane/6_cts.odb
source flow/lane/corners.tcl

set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells -quiet $dont_use]

set reports build/lane/reports

# -----------------------------------------------------------------------------
# Diodes at the inputs
# -----------------------------------------------------------------------------
# The chip sees the lane through an abstract without antenna figures, so its
# wires into a lane pin can charge the gates inside unseen. Every input port
# gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "port_diode_[$bterm getId]"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr diodes
}
global_connect
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Metal2 and Metal3 keep room for pin access, which leaves the detailed
# router less to repair on them.
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Only the router's final table gives the overflow by layer, so its messages
# are kept. tee takes the command as a list.
tee -quiet -variable route_log [list \
    global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt]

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

# An overflowing route would only hand its overflow on, so the stage stops
# before it writes the database.
if {$overflow > 0} {
    error "global route overflows by $overflow; see $reports/groute_congestion.txt"
}

# -----------------------------------------------------------------------------
# Repair on route parasitics
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_corner_summary $reports/groute_before_repair.txt groute

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_corner_summary $reports/groute_summary.txt groute
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/groute_hold.txt

set summary [open $reports/groute_summary.txt a]
puts $summary [format "%-24s %10d" "global-route overflow" $overflow]
puts $summary [format "%-24s %10d" "input port diodes" $diodes]
close $summary

write_db build/lane/7_groute.odb
