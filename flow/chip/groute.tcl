# =============================================================================
# groute.tcl
# Chip lane-edge diodes, global route and antenna repair
# =============================================================================
set level      chip
set top        singida_chip
set checkpoint build/chip/6_hold.odb
source flow/load.tcl

read_sdc flow/chip/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use [get_lib_cells -quiet $dont_use]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Diodes at the lane edges
# -----------------------------------------------------------------------------
# The lane's abstract carries no antenna figures, so check_antennas cannot
# see a long net that ends on a lane pin. Every lane input gets a diode
# beside its pin, and every gate that a lane output drives gets one beside
# that gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master antenna_lane_$diode_count]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diode_count
}
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "demod_lane"} {
        continue
    }
    set lane_x [[$lane getBBox] xMin]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] -> x y
            add_diode $net [expr {$lane_x - 4 * $dbu}] $y
        } else {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [$sink getInst] ne $lane} {
                    lassign [[$sink getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "lane-edge diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Metal2 and Metal3 keep room for pin access. The scan chains and hold
# buffers crowd the west strip beside the lane pins, where 0.65 and 0.5
# sent nets round through the pad ring, so the chip keeps less back. The
# byte packer fills the 50 um east strip, where 0.5 on Metal2 and 0.15 on
# Metal4 sent one net into the pad ring (run 16).
set_global_routing_layer_adjustment Metal2        0.4
set_global_routing_layer_adjustment Metal3        0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

set reports build/chip/reports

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
# Antenna repair
# -----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect
check_antennas -report_file $reports/groute_antennas.txt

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
write_db build/chip/7_groute.odb
