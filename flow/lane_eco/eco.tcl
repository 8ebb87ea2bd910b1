# =============================================================================
# eco.tcl
# Functional patch on the routed lane
# =============================================================================
set checkpoint build/lane/final.odb
set out        build/lane_eco
set reports    $out/reports
source flow/lane/corners.tcl

set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells -quiet $dont_use]

# The frozen lane's extraction is read from a copy, since read_corner_spefs
# writes its scaled files beside the one that it reads.
file copy -force build/lane/9_eco.spef $out/start.spef
read_corner_spefs $out/start.spef
write_corner_summary $reports/eco_start.txt start

set db [ord::get_db]

# -----------------------------------------------------------------------------
# Start slack of the rewired pins
# -----------------------------------------------------------------------------
# A rewired pin or port must keep its start slack, because the chip times the
# lane's ports on its views with less margin than the lane's own budget.
proc sink_slack {sink delay scene} {
    lassign $sink kind name pin
    if {$kind eq "port"} {
        set target [get_ports $name]
    } else {
        set target [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
    }
    set worst 1e9
    foreach path [find_timing_paths -to $target -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set sinks {}
set patch_file [open $out/patch.tcl]
foreach line [split [read $patch_file] "\n"] {
    if {[regexp {^eco_drive_pin \{([^\}]*)\} (\S+)} $line -> name pin]} {
        lappend sinks [list pin $name $pin]
    } elseif {[regexp {^eco_drive_port \{([^\}]*)\}} $line -> name]} {
        lappend sinks [list port $name]
    }
}
close $patch_file
set start_slack {}
foreach sink $sinks {
    dict set start_slack $sink [sink_slack $sink max slow]
}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

proc snapshot {} {
    set nets {}
    foreach net [$::block getNets] {
        dict set nets [$net getName] [net_terms $net]
    }
    return $nets
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cells that drive nothing at the start, such as the tree's dummy loads,
# stay.
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(s?df|dl|s?lgcp|antenna|fill|decap|tiehi|tielo)} [$master getName]]}]
}

proc loaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 1
        }
    }
    return 0
}

set start_loaded {}
foreach inst [$block getInsts] {
    if {[logic_cell $inst] && [loaded $inst]} {
        dict set start_loaded [$inst getName] 1
    }
}

remove_fillers
set start_nets [snapshot]
global_route -start_incremental

# -----------------------------------------------------------------------------
# Patch commands
# -----------------------------------------------------------------------------
set eco_nets  {}
set anchored  {}
set eco_cells {}
set tie_count 0

# The database escapes the brackets of bus bits in its names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
    if {![dict exists $::eco_nets $name]} {
        error "patch net $name was never made"
    }
    return [dict get $::eco_nets $name]
}

proc eco_new_net {name} {
    dict set ::eco_nets $name [odb::dbNet_create $::block [db_name $name]]
}

proc eco_pin_net {name inst_name pin} {
    set inst [$::block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "the routed lane has no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin drives no net in the routed lane"
    }
    dict set ::eco_nets $name $net
}

# An input port that feeds a single buffer is taken after the buffer.
proc eco_port_net {name port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    dict set ::eco_nets $name $net
}

proc eco_const_net {name value} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin    [expr {$value ? "L_HI" : "L_LO"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::tie_count]
    incr ::tie_count
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm $pin] connect $net
    lappend ::eco_cells $inst
    dict set ::eco_nets $name $net
}

proc eco_new_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend ::eco_cells $inst
}

# A new register takes the clock net of an existing register that the
# patched netlist clocks from the same net.
proc eco_new_register {name master reference pins} {
    eco_new_cell $name $master $pins
    set clock [[[$::block findInst [db_name $reference]] findITerm CLK] getNet]
    [[$::block findInst [db_name $name]] findITerm CLK] connect $clock
}

set driven_pins {}
set anchors {}

# The new driver of a rewired pin is placed where its old driver was.
proc anchor {net_name old_net} {
    if {$old_net eq "NULL"} {
        return
    }
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set ::anchors [eco_net $net_name] [[$iterm getInst] getLocation]
        }
    }
}

proc eco_drive_pin {inst_name pin net} {
    set inst [$::block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "the routed lane has no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    anchor $net [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net]
    lappend ::driven_pins "[$inst getName]/$pin"
}

# The output buffer of a port is kept, and its input rewired.
proc eco_drive_port {port net} {
    set port_net [[$::block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        anchor $net [$input getNet]
        $input disconnect
        $input connect [eco_net $net]
        lappend ::driven_pins "[$driver getName]/A"
    } else {
        set bterm [$::block findBTerm $port]
        $bterm disconnect
        $bterm connect [eco_net $net]
    }
}

source $out/patch.tcl

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# Logic that the patch left driving nothing goes, and with it the diodes of
# nets that are left without a driver.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        if {![dict exists $start_loaded [$inst getName]] || [loaded $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
            $iterm disconnect
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            set driven 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driven 1
                }
            }
            if {!$driven && [llength [$net getBTerms]] == 0} {
                foreach iterm [$net getITerms] {
                    set diode [$iterm getInst]
                    if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} {
                        error "net [$net getName] lost its driver but still feeds [$diode getName]"
                    }
                    $iterm disconnect
                    lappend removed [list [$diode getName] sg13g2_antennanp]
                    odb::dbInst_destroy $diode
                }
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# The driver of a rewired pin starts at its old driver's place, and every
# other new cell at the mean of the placed pins on its nets, three times over,
# so that cells of a chain follow their neighbours. Every other cell is locked
# while the detailed placer legalises the new ones.
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $anchors [$iterm getNet]]} {
            $inst setLocation {*}[dict get $anchors [$iterm getNet]]
            $inst setPlacementStatus PLACED
            lappend anchored $inst
        }
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $eco_cells {
        if {[lsearch -exact $anchored $inst] >= 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                    continue
                }
                lassign [$other_inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_cells {
    if {![$inst isPlaced]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

proc place_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
place_new_cells


# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Nets whose pins changed lose their wires, and the router takes them from
# the incremental global route.
proc touched_nets {before} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_terms $net]} {
            lappend nets $net
        }
    }
    return $nets
}

proc route_round {before drc_report} {
    set nets [touched_nets $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        detailed_route -output_drc $drc_report -verbose 1
    }
    return [llength $nets]
}

set rerouted [route_round $start_nets $reports/eco_drc.rpt]

proc extracted_timing {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_corner_spefs $spef
}

extracted_timing $out/patch.spef
write_corner_summary $reports/eco_patch.txt patch

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Paths into the patched pins are repaired on the extracted wires, setup and
# hold with the frozen lane's margins. Only new cells may change, and buffers
# go on their nets, so every start cell keeps its master and place.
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

proc worst_slack {pins delay scene} {
    set worst 1e9
    foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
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
set repair_cells 0
if {$patch_setup < 0.1 || $patch_hold < 0.05 || [llength $worse_ports] > 0} {
    set before [snapshot]
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental

    # The partial global routes of the first round cannot carry the
    # resizer's estimates, so it works from placement.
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
    set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
    place_new_cells
    incr rerouted [route_round $before $reports/eco_drc.rpt]
    extracted_timing $out/patch.spef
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
puts $summary [format "%-24s %10d" "nets rerouted"       $rerouted]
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

# The stage fails on any router, antenna or timing miss, and where a rewired
# port lost more than 20 ps of setup slack. Inside the lane, the slack of a
# rewired pin is judged with every other path. A failed stage leaves no
# database behind.
proc stage_error {message} {
    file delete $::out/9_eco.odb
    error $message
}
if {$sinks_worse > 0} {
    stage_error "$sinks_worse rewired ports lost setup slack, see $reports/eco_sinks.txt"
}
if {$violations > 0 || $antenna_nets > 0} {
    stage_error "the patched lane has $violations router violations and $antenna_nets antenna nets"
}
if {$hold_after < 0 || $setup_after < 0} {
    stage_error "the patched lane misses timing: setup $setup_after ns, hold $hold_after ns"
}
