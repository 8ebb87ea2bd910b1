# =============================================================================
# repair.tcl
# Timing repair, fill and checks of the patched lane
# =============================================================================
set checkpoint build/lane_eco/9_patch.odb
source flow/lane_eco/common.tcl
source $out/patch_state.tcl
read_corner_spefs $out/patch.spef
set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc

# A failed stage leaves no database behind.
proc stage_error {message} {
    file delete $::out/9_eco.odb
    error $message
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Paths into the patched pins are repaired on the extracted wires, setup and
# hold with the frozen lane's margins. Only new cells may change, and buffers
# go on their nets, so every start cell keeps its master and place.
set eco_cells [lmap name $eco_cell_names { $block findInst $name }]
set patched_pins {}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend patched_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach entry $driven_pins {
    lappend patched_pins [get_pins $entry]
}

set patch_setup [worst_slack $patched_pins max slow]
set patch_hold  [worst_slack $patched_pins min fast]
puts [format "patched pins: setup slack %.3f ns, hold slack %.3f ns" $patch_setup $patch_hold]
set worse_ports {}
foreach sink $sinks {
    if {[lindex $sink 0] eq "port" && [sink_slack $sink max slow] < [dict get $start_slack $sink] - 0.02} {
        lappend worse_ports $sink
    }
}

# Hold at the fast corner may be no worse than the frozen lane's. An endpoint
# below the frozen lane's worst hold slack gets a buffer at its pin (run 30:
# an input port net that gained a patch load was routed beside the lane
# clock's input net, and the clock's extra 9 fF took sign-off's hold from
# +0.0121 to +0.0112 ns on a register port path).
set hold_ends {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max [expr {$start_hold - 0.0001}] \
        -group_path_count 100 -endpoint_path_count 1] {
    lappend hold_ends [get_full_name [get_property $path endpoint]]
}
puts [format "endpoints below the frozen lane's hold slack %.4f ns: %s" $start_hold $hold_ends]

set repair_cells 0
set repair_round [expr {$patch_setup < 0.1 || $patch_hold < 0.05 || [llength $worse_ports] > 0}]
if {$repair_round || [llength $hold_ends] > 0} {
    set before [snapshot]
    set cells_before [llength [$block getInsts]]
    set hold_count 0
    foreach pin_name $hold_ends {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin_name] \
            -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
        incr hold_count
    }
}
if {$repair_round} {
    # The resizer works from placement estimates, and the stage judges its
    # result on the extracted wires after the route.
    estimate_parasitics -placement
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells [lmap inst $eco_cells { $inst getName }]]
    # A port that lost slack gets, for the repair alone, an output delay
    # that leaves its start slack as the repair margin.
    if {[llength $worse_ports] > 0 && ![info exists ::outside]} {
        error "the lane's port constraints left no clock reference for the output delay"
    }
    foreach sink $worse_ports {
        set_output_delay {*}$::outside -max [expr {$::output_budget + [dict get $start_slack $sink] - 0.1}] \
            [get_ports [lindex $sink 1]]
    }
    if {$patch_setup < 0.1 || [llength $worse_ports] > 0} {
        repair_timing -setup -setup_margin 0.1 -max_utilization 80 \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    if {$patch_hold < 0.05} {
        repair_timing -hold -hold_margin 0.05 -max_utilization 80
    }
    foreach sink $worse_ports {
        set_output_delay {*}$::outside -max $::output_budget [get_ports [lindex $sink 1]]
    }
    unset_dont_touch [get_cells *]
}
if {$repair_round || [llength $hold_ends] > 0} {
    set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
    place_new_cells
    set touched [lmap net [touched_nets $before] { $net getName }]
    add_rerouted $touched
    set reroute [route_nets $touched $reports/eco_drc.rpt 20]
    if {[llength $reroute] > 0} {
        stage_error "the repair round's route leaves [llength $reroute] nets in a violation or with a new diode"
    }
}

# -----------------------------------------------------------------------------
# Fill and checks
# -----------------------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set antenna_nets [check_antennas -report_file $reports/eco_antennas.txt]
set drc_report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

# Extraction drops the router's patches, so the database is written first.
write_db $out/9_eco.odb
extracted_timing $out/final.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
write_corner_summary $reports/eco_summary.txt eco
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

set added 0
set moved 0
set start_fillers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}

set changes [open $reports/eco_changes.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![string match FILLER* $name]} {
        puts $changes [format "added    %-40s %s" $name [[$inst getMaster] getName]]
    }
}
foreach entry $removed {
    puts $changes [format "removed  %-40s %s" {*}$entry]
}
close $changes

set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set summary [open $reports/eco_summary.txt a]
puts $summary [format "%-24s %10d" "patch cells"         [llength $eco_cells]]
puts $summary [format "%-24s %10d" "cells removed"       [llength $removed]]
puts $summary [format "%-24s %10d" "timing repair cells" $repair_cells]
puts $summary [format "%-24s %10d" "cells added"         $added]
puts $summary [format "%-24s %10d" "cells changed"       $moved]
puts $summary [format "%-24s %10d" "nets rerouted"       [rerouted_count]]
puts $summary [format "%-24s %10d" "router violations"   $violations]
puts $summary [format "%-24s %10d" "antenna nets"        $antenna_nets]
close $summary
puts [exec cat $reports/eco_summary.txt]

set sink_report [open $reports/eco_sinks.txt w]
set sinks_worse 0
foreach sink $sinks {
    set after [sink_slack $sink max slow]
    set before [dict get $start_slack $sink]
    puts $sink_report [format "%-48s start %7.3f ns  patched %7.3f ns" [join $sink /] $before $after]
    if {[lindex $sink 0] eq "port" && $after < $before - 0.02} {
        incr sinks_worse
    }
}
close $sink_report
puts [exec cat $reports/eco_sinks.txt]

# The stage fails on any router, antenna or timing miss, on hold below the
# frozen lane's, and where a rewired
# port lost more than 20 ps of setup slack. Inside the lane, the slack of a
# rewired pin is judged with every other path. A failed stage leaves no
# database behind.
if {$sinks_worse > 0} {
    stage_error "$sinks_worse rewired ports lost setup slack, see $reports/eco_sinks.txt"
}
if {$violations > 0 || $antenna_nets > 0} {
    stage_error "the patched lane has $violations router violations and $antenna_nets antenna nets"
}
if {$hold_after < 0 || $setup_after < 0} {
    stage_error "the patched lane misses timing: setup $setup_after ns, hold $hold_after ns"
}
# Hold at the fast corner may be no worse than the frozen lane's, read the
# same way at the start of the stage.
if {$hold_after < $start_hold - 0.0005} {
    stage_error [format "the patched lane's hold slack %.3f ns is below the frozen lane's %.3f ns" $hold_after $start_hold]
}
