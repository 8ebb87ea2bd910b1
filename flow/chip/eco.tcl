# =============================================================================
# eco.tcl
# Timing and electrical repair on the routed chip
# =============================================================================
set level      chip
set top        singida_chip
set checkpoint build/chip/8_route.odb
source flow/load.tcl

read_sdc flow/chip/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use [get_lib_cells -quiet $dont_use]
set_propagated_clock [all_clocks]

set reports build/chip/reports

proc write_eco_summary {path stage} {
    set summary [open $path a]
    puts $summary [format "chip %-7s setup WNS %7.3f ns TNS %9.3f ns, slew %3d, capacitance %3d" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $summary
}

# -----------------------------------------------------------------------------
# Routed parasitics
# -----------------------------------------------------------------------------
# The timer sees extracted wires only once they are read back as SPEF.
# The repair below works on this extraction with the slow corner's
# capacitance, 1.12 times nominal as sign-off extracts it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef build/chip/8_route.spef
set file [open build/chip/8_route.spef]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text]} {
    error "the extracted SPEF has no capacitance unit line"
}
set file [open build/chip/8_route_slow.spef w]
puts -nonewline $file $text
close $file
read_spef build/chip/8_route_slow.spef
file delete $reports/eco_summary.txt
write_eco_summary $reports/eco_summary.txt routed

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# Only sizing and new buffers are allowed, which keeps the change small.
# A round repairs on extracted wires, routes and extracts again. The nets
# that a round creates are judged on the global-route guides, which read a
# long net up to 120 fF light (run 17: soft_reset[0] left at 325 fF behind a
# new buffer), so a second round repairs what the new extraction shows over
# the limits. The pads' board-side pins are left out: their load is the
# board's 10 pF, beyond any repair.
proc electrical_misses {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set misses {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && ![string match pad_* $pin]} {
            lappend misses $pin
        }
    }
    return $misses
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set fillers {sg13g2_fill_2 sg13g2_fill_1}
set violations 0
set antenna_nets 0

# A third round runs only while setup is short of its goal, and repairs setup
# again. The goal covers sign-off's own extraction, which read 0.066 ns less
# than this stage's on run 34's chip.
set setup_goal 0.1
for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} {
        set misses [electrical_misses]
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts "round $round: setup WNS $setup ns, [llength $misses] pins over the slew or capacitance limit: [lrange $misses 0 9]"
        if {$setup >= $setup_goal && ([llength $misses] == 0 || $round > 2)} {
            break
        }
    }

    # The repair judges the nets on the extracted wires. The global-route
    # guides' estimate missed long nets of the chip's registers by up to
    # 0.5 ns and 120 fF (run 17), so only the new and changed nets are
    # estimated.
    remove_fillers
    global_route -start_incremental
    set_dont_touch [get_cells u_core.u_clock_reset.u_div_buffer.u_buf]
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -cap_margin 15 -slew_margin 15
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {$round == 1 || $setup < $setup_goal} {
        repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 85 \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    detailed_placement
    check_placement -verbose

    # Every signal net loses its wires and keeps its guides, as in the lane's
    # repair, because a reroute of the touched nets alone can stop on
    # untouched pins without access.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect

    # Fillers, route and antennas
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas] > 0} {incr antenna_round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 10
        filler_placement $fillers
        global_connect
        detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
    check_placement -verbose

    set violations 0
    if {[file exists $reports/eco_drc.rpt]} {
        set violations [regexp -all -line {^\s*violation type} [exec cat $reports/eco_drc.rpt]]
    }

    # Extraction drops the router's patches, so the database is written
    # first. The timer reads the extraction at the slow corner's scale for
    # the next round's judgement.
    write_db build/chip/9_eco.odb
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef build/chip/9_eco.spef
    set file [open build/chip/9_eco.spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text]} {
        error "the extracted SPEF has no capacitance unit line"
    }
    set file [open build/chip/9_eco_slow.spef w]
    puts -nonewline $file $text
    close $file
    read_spef build/chip/9_eco_slow.spef
    write_eco_summary $reports/eco_summary.txt "round$round"
}

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr touched
    }
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# Reports at the slow corner's capacitance, 1.12 times nominal.
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

set summary [open $reports/eco_summary.txt a]
puts $summary [format "%-24s %10d" "cells new or changed" $touched]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "antenna nets" $antenna_nets]
close $summary
puts [exec cat $reports/eco_summary.txt]
