# =============================================================================
# common.tcl
# Lane ECO session setup and shared procedures
# =============================================================================
set out     build/lane_eco
set reports $out/reports
source flow/lane/corners.tcl

set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells -quiet $dont_use]
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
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

proc worst_slack {pins delay scene} {
    set worst 1e9
    foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# -----------------------------------------------------------------------------
# Nets and cells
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
# -----------------------------------------------------------------------------
# Route and extraction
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

# Extraction drops the router's patches from the database in memory, so it
# runs only after the database is written.
proc extracted_timing {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_corner_spefs $spef
}
