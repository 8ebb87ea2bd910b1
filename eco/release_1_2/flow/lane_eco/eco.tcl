# =============================================================================
# eco.tcl
# Functional patch on the routed lane
# =============================================================================
set checkpoint build/lane/final.odb
source flow/lane_eco/common.tcl

# The frozen lane's extraction comes from flow/lane_eco/start.tcl.
read_corner_spefs $out/frozen.spef
set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
set start_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

# -----------------------------------------------------------------------------
# Start slack of the rewired pins
# -----------------------------------------------------------------------------
# A rewired port must keep its start slack, because the chip times the lane's
# ports on its views with less margin than the lane's own budget.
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

# An input port is taken after its input buffer, which may share the port's
# net with an antenna diode.
proc eco_port_net {name port} {
    set net [[$::block findBTerm $port] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq "sg13g2_antennanp"} {
            continue
        }
        if {![string match sg13g2_buf_* $master]} {
            error "input port $port drives [[$iterm getInst] getName] without a buffer"
        }
        lappend buffers [$iterm getInst]
    }
    if {[llength $buffers] != 1} {
        error "input port $port drives [llength $buffers] buffers"
    }
    dict set ::eco_nets $name [[[lindex $buffers 0] findITerm X] getNet]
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
# It starts at that register's place, so that the clock leaf reaches it
# with a short wire (run 30: placed beside its logic, 130 um from its leaf,
# the rerouted leaf ran beside the tree's trunk and cost the lane 88 ps of
# setup).
set register_anchors {}
proc eco_new_register {name master reference pins} {
    eco_new_cell $name $master $pins
    set reference_inst [$::block findInst [db_name $reference]]
    set clock [[$reference_inst findITerm CLK] getNet]
    set inst [$::block findInst [db_name $name]]
    [$inst findITerm CLK] connect $clock
    dict set ::register_anchors $inst [$reference_inst getLocation]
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

# The output buffer of a port is kept. A new buffer at the old driver's place
# drives its input, as the frozen driver did across the lane, so that the
# patch net's other loads stay off that wire (run 29: the port's new driver
# took bit_valid from 2.520 to 2.369 ns of slack with the wire and two more
# loads on one net).
proc eco_drive_port {port net} {
    set port_net [[$::block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "output port $port has no output buffer"
    }
    set input [$driver findITerm A]
    set port_wire eco_port_net_$port
    eco_new_net $port_wire
    anchor $port_wire [$input getNet]
    $input disconnect
    $input connect [eco_net $port_wire]
    eco_new_cell eco_port_buffer_$port sg13g2_buf_4 [list A $net X $port_wire]
    lappend ::driven_pins "[$driver getName]/A"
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
# A new register starts at its clock reference's place, the driver of a
# rewired pin at its old driver's place, and every other new cell at the mean of the placed pins on its nets, three times over,
# so that cells of a chain follow their neighbours. Every other cell is locked
# while the detailed placer legalises the new ones.
dict for {inst location} $register_anchors {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend anchored $inst
}
foreach inst $eco_cells {
    if {[dict exists $register_anchors $inst]} {
        continue
    }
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


place_new_cells


# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Every net whose pins changed is routed with all other nets held. The first
# session stops the router early (its fourth iteration took 12 minutes in run
# 30 on violations that only a held net can clear), and the nets that it
# leaves for the next session are listed in reroute_nets.txt.
set touched [lmap net [touched_nets $start_nets] { $net getName }]
file delete -force $out/rerouted_nets.txt
add_rerouted $touched
set reroute [route_nets $touched $reports/eco_drc.rpt 3]
write_db $out/9_patch.odb
write_reroute $reroute
add_rerouted $reroute

# -----------------------------------------------------------------------------
# State for the reroute and repair sessions
# -----------------------------------------------------------------------------
set state [open $out/patch_state.tcl w]
puts $state "# Written by flow/lane_eco/eco.tcl for flow/lane_eco/reroute.tcl and repair.tcl"
puts $state [list set start_cells $start_cells]
puts $state [list set eco_cell_names [lmap inst $eco_cells { $inst getName }]]
puts $state [list set removed $removed]
puts $state [list set sinks $sinks]
puts $state [list set start_slack $start_slack]
puts $state [list set driven_pins $driven_pins]
puts $state [list set start_hold $start_hold]
close $state

extracted_timing $out/patch.spef
write_corner_summary $reports/eco_patch.txt patch
