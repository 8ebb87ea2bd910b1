# =============================================================================
# hold_eco.tcl
# Hold repair on the routed chip at the fast corner
# =============================================================================
# The tree stage repairs hold on placement estimates with a margin of 0.1 ns.
# Routing then took up to 0.13 ns of it: on run 22's chip the path from
# adc_q_div[11] to smp_q[11] read +0.019 ns at sign-off, which times with the
# flow platform's standard-cell Liberty (revision 0.1.3), and -0.028 ns on the
# kit's revision 0.1.4, which the flow and flat timing read. This stage
# repairs hold on the extracted wires of the routed chip, with a margin that
# covers the 0.048 ns between the two revisions on that path.
set level      chip
set top        singida_chip
set checkpoint build/chip/9_eco.odb
source flow/load.tcl

if {$corner ne "fast"} {
    error "the routed hold repair runs at the fast corner, not $corner"
}

# func holds every path of bist too; shift and capture read +0.044 ns or more
# flat at the fast corner in run 22 and are judged by sign-off.
read_sdc flow/chip/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use [get_lib_cells -quiet $dont_use]
set_propagated_clock [all_clocks]

set reports build/chip/reports
set margin  0.08

# -----------------------------------------------------------------------------
# Routed parasitics at the fast corner
# -----------------------------------------------------------------------------
# The timer sees extracted wires only once they are read back as SPEF, with
# the capacitance scaled as sign-off scales it at the fast corner (0.88).
proc read_fast_parasitics {name} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef build/chip/$name.spef
    set file [open build/chip/$name.spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 0.88 PF" text]} {
        error "the extracted SPEF has no capacitance unit line"
    }
    set file [open build/chip/${name}_fast.spef w]
    puts -nonewline $file $text
    close $file
    read_spef build/chip/${name}_fast.spef
}

read_fast_parasitics 9_hold_before
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -group_path_count 3 -format end > $reports/hold_eco_before.txt

# -----------------------------------------------------------------------------
# Repair and route
# -----------------------------------------------------------------------------
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set fillers {sg13g2_fill_2 sg13g2_fill_1}

remove_fillers
global_route -start_incremental
set_dont_touch [get_cells u_core.u_clock_reset.u_div_buffer.u_buf]
repair_timing -hold -hold_margin $margin -max_utilization 85
detailed_placement
check_placement -verbose

# As in the setup repair, every signal net loses its wires and keeps its
# guides, because a reroute of the touched nets alone can stop on untouched
# pins without access.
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
detailed_route -output_drc $reports/hold_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas] > 0} {incr antenna_round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $reports/hold_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $reports/hold_eco_antennas.txt]
check_placement -verbose

set violations 0
if {[file exists $reports/hold_eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $reports/hold_eco_drc.rpt]]
}

# Extraction drops the router's patches, so the database is written first.
write_db build/chip/9_hold.odb

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
read_fast_parasitics 9_hold
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -group_path_count 3 -format end > $reports/hold_eco_after.txt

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

set summary [open $reports/hold_eco_summary.txt w]
puts $summary [format "chip func fast routed: hold WNS %7.3f ns before repair, %7.3f ns after (margin %.2f ns)" \
    $before $after $margin]
puts $summary [format "%-24s %10d" "cells new or changed" $touched]
puts $summary [format "%-24s %10d" "router violations" $violations]
puts $summary [format "%-24s %10d" "antenna nets" $antenna_nets]
close $summary
puts [exec cat $reports/hold_eco_summary.txt]

if {$violations > 0 || $antenna_nets > 0} {
    error "the routed hold repair left $violations router violations and $antenna_nets antenna nets"
}
if {$after < $margin - 0.02} {
    error "hold at the fast corner is $after ns after the routed repair, short of the $margin ns margin"
}
