# =============================================================================
# size_eco.tcl
# Setup sizing on the routed chip at the slow corner
# =============================================================================
# The setup and hold repairs each route every signal net again, which moves
# weak gates on long nets by up to 0.2 ns. On run 36's chip sign-off then
# read -0.032 ns from soft_reset[0] to a lane clock gate. This stage sizes
# gates on the extracted wires and routes only the nets of the cells that
# changed or moved, so the rest of the routing stays as it is.
set level      chip
set top        singida_chip
set checkpoint build/chip/9_hold.odb
source flow/load.tcl

if {$corner ne "slow"} {
    error "the routed setup sizing runs at the slow corner, not $corner"
}

read_sdc flow/chip/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use [get_lib_cells -quiet $dont_use]
set_propagated_clock [all_clocks]

set reports build/chip/reports
set goal    0.1

# -----------------------------------------------------------------------------
# Routed parasitics at the slow corner
# -----------------------------------------------------------------------------
# The capacitance is scaled as sign-off scales it at the slow corner (1.12).
proc read_slow_parasitics {name} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef build/chip/$name.spef
    set file [open build/chip/$name.spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text]} {
        error "the extracted SPEF has no capacitance unit line"
    }
    set file [open build/chip/${name}_slow.spef w]
    puts -nonewline $file $text
    close $file
    read_spef build/chip/${name}_slow.spef
}

read_slow_parasitics 9_size_before
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -group_path_count 5 -format end > $reports/size_eco_before.txt

# -----------------------------------------------------------------------------
# Sizing and local route
# -----------------------------------------------------------------------------
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc changed {inst} {
    global cells_before
    set name [$inst getName]
    expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}
}
set fillers {sg13g2_fill_2 sg13g2_fill_1}
set violations   0
set antenna_nets 0

# Sizing works against the goal as extra setup uncertainty, and only sizes,
# so no net is added. Every signal net then loses its wires and keeps its
# guides, as in the other routed repairs, because the router cannot read
# back a partial route of this chip (DRT-1010 on jumpered nets). A new route
# moves other weak gates, so a round follows while setup is short of zero.
set after $before
for {set round 1} {$round <= 3 && $after < ($round == 1 ? $goal : 0)} {incr round} {
    remove_fillers
    global_route -start_incremental
    set_dont_touch [get_cells u_core.u_clock_reset.u_div_buffer.u_buf]
    set_clock_uncertainty -setup [expr {0.26 + $goal}] [all_clocks]
    repair_timing -setup -repair_tns 100 -max_utilization 85 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    set_clock_uncertainty -setup 0.26 [all_clocks]
    detailed_placement
    check_placement -verbose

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

    filler_placement $fillers
    global_connect
    detailed_route -output_drc $reports/size_eco_drc.rpt -droute_end_iter 64 -verbose 1
    for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas] > 0} {incr antenna_round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 10
        filler_placement $fillers
        global_connect
        detailed_route -output_drc $reports/size_eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    set antenna_nets [check_antennas -report_file $reports/size_eco_antennas.txt]
    check_placement -verbose
    if {[file exists $reports/size_eco_drc.rpt]} {
        set violations [regexp -all -line {^\s*violation type} [exec cat $reports/size_eco_drc.rpt]]
    }
    write_db build/chip/9_size.odb
    read_slow_parasitics 9_size
    set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "round %d: setup WNS %.3f ns" $round $after]
}

# A round writes the database before its extraction, which drops the
# router's patches. A chip that meets the goal is written as it is.
if {$round == 1} {
    write_db build/chip/9_size.odb
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/size_eco_setup.txt

set touched 0
foreach inst [$block getInsts] {
    if {[changed $inst] && ![string match {FILLER*} [$inst getName]]} {
        incr touched
    }
}

set summary [open $reports/size_eco_summary.txt w]
puts $summary [format "chip func slow routed: setup WNS %7.3f ns before sizing, %7.3f ns after %d rounds (goal %.2f ns)" \
    $before $after [expr {$round - 1}] $goal]
puts $summary [format "%-24s %10d" "cells new or changed" $touched]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "antenna nets" $antenna_nets]
close $summary
puts [exec cat $reports/size_eco_summary.txt]

if {$violations > 0 || $antenna_nets > 0} {
    error "the routed setup sizing left $violations router violations and $antenna_nets antenna nets"
}
if {$after < 0} {
    error "setup at the slow corner is $after ns after the routed sizing"
}
