# =============================================================================
# common.tcl
# Lane ECO session setup and shared procedures
# =============================================================================
set out     build/lane_eco
set reports $out/reports
source flow/lane/corners.tcl

# Each session reads the constraints once its parasitics are in, since the
# port budgets take their clock reference from the extracted arrivals, as
# sign-off's do (run 30: read ahead of them, the stage took another reference
# and did not see a port hold path that sign-off found 0.9 ps worse).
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
# Nets whose pins changed lose their wires and are routed again.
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

# The detailed router lays again every net that it reads as a signal net, and
# moves the wiring of the changed nets' neighbours (run 29: 488 nets rerouted
# for 75 changed). Every other routed net is therefore held for the route:
# its shapes are copied into special wires, which the routers read as fixed
# wiring of that net, its own wire is set aside and its guides kept aside.
# Once the changed nets are routed, each held net gets its own wire and
# guides back, shape for shape. The pin access points that the frozen lane's router left in the
# database are cleared, since the router stops on them (DRT-0300) once held
# nets take no part in its pin access.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set in_path 0
    set layer NULL
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set in_path 0
            set layer [$decoder getLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VWIRE} {
            set in_path 0
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            # A point after the first of a path ends a segment.
            if {$in_path} {
                set shape [$wire getShape [$decoder getJunctionId]]
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            set in_path 1
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            lassign [$decoder getPoint] x y
            if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
            # The path goes on on the via's other layer.
            if {$layer eq [$via getBottomLayer]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
            set in_path 1
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            # A patch is stored as four offsets from the path's last point.
            set id [$decoder getJunctionId]
            lassign [$wire getCoord $id] x y
            lassign [lmap k {0 1 2 3} { $wire getData [expr {$id + $k}] }] x1 y1 x2 y2
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        }
    }
    odb::delete_dbWireDecoder $decoder
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::guide_stash [$net getName] $guides
    $net clearGuides
    $wire detach
    $net setSpecial
    return [list $net $wire $swire]
}

proc release_net {held} {
    lassign $held net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    restore_guides $net
}

# Routes the nets without wires, every other routed signal net held. The
# global router runs first, on every net, so that each net has guides that
# reach all its pins: the frozen lane's guides miss pins that scan stitching
# added later (DRT-0218). Both routers run once a session: a second route in
# one session stopped with DRT-0218 on the nets released for it, whether
# their guides came from a second global route or were their own. A held net
# that the router still finds in a violation is therefore released for a
# session of its own (flow/lane_eco/reroute.tcl), listed in ::route_blockers.
# Sets ::route_violations.
set ::guide_stash {}

proc restore_guides {net} {
    foreach guide [dict get $::guide_stash [$net getName]] {
        lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
        set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $term
    }
}

proc held_route {drc_report end_iteration} {
    global_route -allow_congestion -verbose
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    set held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend held [hold_net $net]
        }
    }
    puts "held route: [llength $held] nets held"
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration
    foreach entry $held {
        release_net $entry
    }
    set report [open $drc_report]
    set text [read $report]
    close $report
    set ::route_violations [regexp -all -line {^violation type:} $text]
    puts "held route: $::route_violations violations"
    # Sources are listed as net:NAME; every signal net named is released.
    set ::route_blockers {}
    foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source [split [string trim $sources]] {
            regsub {^net:} $source {} name
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend ::route_blockers $name
            }
        }
    }
    set ::route_blockers [lsort -unique $::route_blockers]
}

# Antenna diodes go beside the gates by the global router's repair, with every
# start cell locked, so that only new cells move. Returns the nets that got
# a diode.
proc repair_antennas_locked {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [snapshot]
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [lmap net [touched_nets $before] { $net getName }]
}

# Routes the given nets again with every other net held. A clean route is
# checked for antennas, and nets that get a diode are routed again in the
# next session. Returns the nets that the next session must route: those in
# a violation, or with a new diode.
proc route_nets {names drc_report end_iteration} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name to route"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    held_route $drc_report $end_iteration
    if {$::route_violations > 0} {
        return $::route_blockers
    }
    if {[check_antennas] > 0} {
        return [repair_antennas_locked]
    }
    return {}
}

# The nets that each routing session laid, kept across sessions.
proc add_rerouted {names} {
    set file [open $::out/rerouted_nets.txt a]
    foreach name $names {
        puts $file $name
    }
    close $file
}

proc rerouted_count {} {
    set file [open $::out/rerouted_nets.txt]
    set names [lsort -unique [lsearch -all -inline -not [split [read $file] "\n"] {}]]
    close $file
    return [llength $names]
}

proc write_reroute {names} {
    set file [open $::out/reroute_nets.txt w]
    foreach name $names {
        puts $file $name
    }
    close $file
}

# Extraction drops the router's patches from the database in memory, so it
# runs only after the database is written.
proc extracted_timing {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_corner_spefs $spef
}
