# =============================================================================
# hold_eco.tcl
# Hold repair on the routed lane's extracted wires
# =============================================================================
# The ECO stage repairs hold on estimates for its new nets and then routes
# every signal net again. On run 34's lane that left the SRAM's BIST data
# pins at -0.083 ns at the fast corner. This stage repairs hold on the
# extraction of the routed lane at both corners and routes again.
set checkpoint build/lane/9_eco.odb
source flow/lane/corners.tcl

set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells -quiet $dont_use]
read_corner_spefs build/lane/9_eco.spef

set reports build/lane/reports
set margin  0.08
set trigger 0.03
write_corner_summary $reports/hold_eco_before.txt routed

proc worst_hold {} {
    set worst 1e9
    foreach repair_corner $::repair_corners {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $repair_corner] min]]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}
set before [worst_hold]

# -----------------------------------------------------------------------------
# Repair and route
# -----------------------------------------------------------------------------
# A lane with 0.03 ns of hold everywhere is written as it is, because the
# new route moves setup by up to 0.2 ns on weak gates. Sign-off read the
# routed lane's hold 4 ps below this extraction (run 34).
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set violations   0
set antenna_nets 0

if {$before < $trigger} {
    remove_fillers
    repair_timing -hold -hold_margin $margin -max_utilization 80
    detailed_placement
    check_placement -verbose

    # Every signal net loses its wires and is routed again from a new global
    # route with the adjustments of the global-route stage. An incremental
    # route kept the capacity of the removed wires and overflowed at the
    # SRAMs' pin faces (GRT-0232).
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_global_routing_layer_adjustment Metal2        0.65
    set_global_routing_layer_adjustment Metal3        0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -congestion_report_file $reports/hold_eco_congestion.rpt
    global_connect

    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route -output_drc $reports/hold_eco_drc.rpt -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        detailed_route -output_drc $reports/hold_eco_drc.rpt -verbose 1
    }
    set antenna_nets [check_antennas -report_file $reports/hold_eco_antennas.txt]

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    set drc_report [open $reports/hold_eco_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $drc_report]]
    close $drc_report
}

# Extraction drops the router's patches, so the database is written first.
write_db build/lane/9_hold.odb

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/lane/9_hold.spef
read_corner_spefs build/lane/9_hold.spef
set after [worst_hold]

write_corner_summary $reports/hold_eco_summary.txt hold
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/hold_eco_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -digits 3 > $reports/hold_eco_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/hold_eco_electrical.txt

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        if {![string match {FILLER*} $name]} {
            incr touched
        }
    }
}

set summary [open $reports/hold_eco_summary.txt a]
puts $summary [format "hold WNS %7.3f ns before repair, %7.3f ns after (margin %.2f ns)" $before $after $margin]
puts $summary [format "%-24s %10d" "cells new or changed" $touched]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "antenna nets" $antenna_nets]
close $summary
puts [exec cat $reports/hold_eco_summary.txt]

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$violations > 0 || $antenna_nets > 0} {
    error "the routed hold repair left $violations router violations and $antenna_nets antenna nets"
}
if {$after < 0 || $setup < 0} {
    error "the routed lane misses timing after the hold repair: hold $after ns, setup $setup ns"
}
