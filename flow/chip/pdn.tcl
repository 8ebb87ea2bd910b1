# =============================================================================
# pdn.tcl
# Core ring, TopMetal mesh and straps to the supply pads
# =============================================================================
set level      chip
set top        singida_chip
set checkpoint build/chip/3_scan.odb
source flow/load.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core ring and mesh
# -----------------------------------------------------------------------------
# The ring takes the core supply rails of every pad. TopMetal2 runs
# east-west over everything, the keep-out included, and TopMetal1 runs
# north-south wherever no lane or keep-out blocks it. The two 10 um rings
# run side by side over the whole die, so they keep the kit's recommended
# 5 um beside lines wider than 5 um (TM2.bR). The inner one stays 6 um off
# the core, since the strap slots that start at its inner edge must stay
# under 50 um long, and the outer one comes to 4 um inside the pads.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 6.0 -connect_to_pads
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# Each lane brings its own TopMetal1 straps as pins. The mesh joins them from
# TopMetal2 with vias alone.
define_pdn_grid -name lanes -macro -cells demod_lane -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

set tech       [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set via        [$tech findVia TopVia2EWNS]
set core       [$block getCoreArea]
set um         [expr {double($dbu)}]

# Vias fill the overlap of two boxes on a 1.96 um pitch, 1 um in from its
# edges. The grid generator has already put its own vias where another wire
# of the net on the strap's layer crosses the ring, so no via goes within
# 1.6 um of such a wire, to keep the cuts 1.06 um apart (TV2.b).
proc via_array {swire x0 y0 x1 y1 {keep_out {}}} {
    global via um
    set margin [expr {round(1.0 * $um)}]
    set pitch  [expr {round(1.96 * $um)}]
    set clear  [expr {round(1.6 * $um)}]
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
        for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
            set free 1
            foreach box $keep_out {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 - $clear && $x < $bx1 + $clear && $y > $by0 - $clear && $y < $by1 + $clear} {
                    set free 0
                    break
                }
            }
            if {$free} {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
        }
    }
}

# Wires of a net on one layer, outside one special wire
proc layer_boxes {net layer skip} {
    set boxes {}
    foreach swire [$net getSWires] {
        if {$swire eq $skip} {
            continue
        }
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}

# -----------------------------------------------------------------------------
# Stripe ends at the side rings
# -----------------------------------------------------------------------------
# With -connect_to_pads the grid generator stops many TopMetal2 stripes at
# their last crossing short of the east and west rings, every VDD stripe on
# the east side among them, and the east VDD pad then fed almost nothing.
# Each such stripe end within 400 um of its own ring is drawn on to the ring
# wherever no wire of the other net on TopMetal2 comes within 3 um, and
# joined to it by vias.
set gap [expr {round(3.0 * $um)}]
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    set rings {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $top_metal1 && [$wire getDY] > 1000 * $um
                && ([$wire xMax] <= [$core xMin] || [$wire xMin] >= [$core xMax])} {
                lappend rings [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set blocked [layer_boxes $other $top_metal2 NULL]
    set own     [layer_boxes $net $top_metal2 NULL]
    set stripes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $top_metal2 && [$wire getWireShapeType] eq "STRIPE"
                && [$wire getDY] <= 4 * $um && [$wire getDX] > 100 * $um} {
                lappend stripes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set swire    [odb::dbSWire_create $net ROUTED]
    set extended 0
    foreach stripe $stripes {
        lassign $stripe stripe_x0 stripe_y0 stripe_x1 stripe_y1
        foreach ring $rings {
            lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
            if {$ring_x1 <= $stripe_x0 && $ring_x0 < $stripe_x0} {
                set extension [list $ring_x0 $stripe_y0 $stripe_x0 $stripe_y1]
            } elseif {$ring_x0 >= $stripe_x1 && $ring_x1 > $stripe_x1} {
                set extension [list $stripe_x1 $stripe_y0 $ring_x1 $stripe_y1]
            } else {
                continue
            }
            lassign $extension x0 y0 x1 y1
            if {$x1 - $x0 > 400 * $um} {
                continue
            }
            set free 1
            foreach box $blocked {
                lassign $box bx0 by0 bx1 by1
                if {$bx1 > $x0 - $gap && $bx0 < $x1 + $gap && $by1 > $y0 - $gap && $by0 < $y1 + $gap} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            odb::dbSBox_create $swire $top_metal2 {*}$extension STRIPE
            set keep_out [lsearch -all -inline -not -exact $own $stripe]

            # A pad connection of the same net less than 2 um above or below
            # would leave a notch (TM2.b), so the gap is filled.
            foreach box $keep_out {
                lassign $box bx0 by0 bx1 by1
                set fill_x0 [expr {max($bx0, $x0)}]
                set fill_x1 [expr {min($bx1, $x1)}]
                if {$fill_x1 <= $fill_x0} {
                    continue
                }
                if {$by0 > $y1 && $by0 - $y1 < 2 * $um} {
                    odb::dbSBox_create $swire $top_metal2 $fill_x0 $y1 $fill_x1 $by0 STRIPE
                } elseif {$by1 < $y0 && $y0 - $by1 < 2 * $um} {
                    odb::dbSBox_create $swire $top_metal2 $fill_x0 $by1 $fill_x1 $y0 STRIPE
                }
            }
            via_array $swire $ring_x0 $y0 $ring_x1 $y1 $keep_out
            incr extended
        }
    }
    puts "$net_name: $extended TopMetal2 stripe ends drawn on to the side rings"
}

# -----------------------------------------------------------------------------
# Straps from the ring to the core supply pads
# -----------------------------------------------------------------------------
# The kit's supply pads bring vdd and vss to the core on TopMetal bands 2 to
# 40 um inside their inner edge, and each core supply pad gets a strap of its
# own onto them, next to the grid generator's narrower pad connection. VDD's
# ring is the outer one. A VDD strap runs on TopMetal2 over the pad's vss band
# onto its TopMetal2 vdd pin. A VSS strap crosses the VDD ring on the other
# layer and lands on the pad's TopMetal1 vss band.
proc pad_point {pad side depth} {
    global um
    set box [$pad getBBox]
    set offset [expr {round((180.0 - $depth) * $um)}]
    switch $side {
        east  { return [expr {[$box xMin] + $offset}] }
        west  { return [expr {[$box xMax] - $offset}] }
        north { return [expr {[$box yMin] + $offset}] }
        south { return [expr {[$box yMax] - $offset}] }
    }
}

set feed_points {}
foreach pad [$block getInsts] {
    set master [[$pad getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set net   [$block findNet $net_name]
    set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    set box   [$pad getBBox]
    if {[$box xMin] >= [$core xMax]} {
        set side east
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } else {
        set side south
    }
    set across [expr {$side in {east west}}]
    set ring_layer [expr {$across ? $top_metal1 : $top_metal2}]
    set strap_layer [expr {$net_name eq "VSS" && !$across ? $top_metal1 : $top_metal2}]

    # Own ring segment between the core and the pad
    set ring {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $ring_layer} {
                continue
            }
            set long [expr {$across ? [$wire getDY] : [$wire getDX]}]
            set between [switch $side {
                east  { expr {[$wire xMin] >= [$core xMax] && [$wire xMax] <= [$box xMin]} }
                west  { expr {[$wire xMax] <= [$core xMin] && [$wire xMin] >= [$box xMax]} }
                north { expr {[$wire yMin] >= [$core yMax] && [$wire yMax] <= [$box yMin]} }
                south { expr {[$wire yMax] <= [$core yMin] && [$wire yMin] >= [$box yMax]} }
            }]
            if {$between && $long > 1000 * $um} {
                set ring [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    if {$ring eq ""} {
        error "no $net_name ring segment found beside [$pad getName]"
    }
    lassign $ring ring_x0 ring_y0 ring_x1 ring_y1

    # Strap along the pad's axis, from the ring's far edge into the pad
    set depth [expr {$net_name eq "VDD" ? 141.5 : 160.0}]
    set tip   [pad_point $pad $side $depth]
    switch $side {
        east  { set long0 $ring_x0; set long1 $tip }
        west  { set long0 $tip;     set long1 $ring_x1 }
        north { set long0 $ring_y0; set long1 $tip }
        south { set long0 $tip;     set long1 $ring_y1 }
    }
    set span0 [expr {($across ? [$box yMin] : [$box xMin]) + round(7.5 * $um)}]
    set span1 [expr {($across ? [$box yMax] : [$box xMax]) - round(7.5 * $um)}]

    # The other net's stripes that reach its ring across this strap's path
    # cut the span, and the widest part left is kept.
    set gap    [expr {round(3.0 * $um)}]
    set blocks {}
    foreach swire [$other getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $strap_layer} {
                continue
            }
            if {$across} {
                set overlap [expr {[$wire xMax] > $long0 - $gap && [$wire xMin] < $long1 + $gap}]
                set cut [list [expr {[$wire yMin] - $gap}] [expr {[$wire yMax] + $gap}]]
            } else {
                set overlap [expr {[$wire yMax] > $long0 - $gap && [$wire yMin] < $long1 + $gap}]
                set cut [list [expr {[$wire xMin] - $gap}] [expr {[$wire xMax] + $gap}]]
            }
            if {$overlap} {
                lappend blocks $cut
            }
        }
    }
    set best {}
    set start $span0
    foreach cut [lsort -integer -index 0 $blocks] {
        lassign $cut cut0 cut1
        if {$cut1 <= $start || $cut0 >= $span1} {
            continue
        }
        if {$cut0 - $start > [expr {$best eq "" ? 0 : [lindex $best 1] - [lindex $best 0]}]} {
            set best [list $start $cut0]
        }
        set start [expr {max($start, $cut1)}]
    }
    if {$span1 - $start > [expr {$best eq "" ? 0 : [lindex $best 1] - [lindex $best 0]}]} {
        set best [list $start $span1]
    }
    lassign $best span0 span1
    if {$span1 - $span0 < 10 * $um} {
        error "no room for a strap from the $net_name ring to [$pad getName]"
    }

    # Own stripes that run along the strap into its path
    set crossing [layer_boxes $net $strap_layer NULL]
    set stripes  {}
    foreach wire $crossing {
        lassign $wire wire_x0 wire_y0 wire_x1 wire_y1
        set along [expr {$wire_x1 - $wire_x0 > $wire_y1 - $wire_y0}]
        if {$across && $along && $wire_x1 > $long0 && $wire_x0 < $long1} {
            lappend stripes [list $wire_y0 $wire_y1]
        } elseif {!$across && !$along && $wire_y1 > $long0 && $wire_y0 < $long1} {
            lappend stripes [list $wire_x0 $wire_x1]
        }
    }

    # Metal wider than 30 um needs slots, so the strap is drawn as fingers of
    # 20 um at most, 4 um apart. A slot that cut into an own stripe would
    # leave a notch under 2 um (TM2.b), so the finger before it stops short of
    # the stripe, or takes the whole stripe where stopping short leaves less
    # than 4 um of finger.
    set slot    [expr {round(4.0 * $um)}]
    set fingers {}
    set start   $span0
    while {$start < $span1 - 2 * $um} {
        set end [expr {min($start + round(20.0 * $um), $span1)}]
        foreach stripe $stripes {
            lassign $stripe stripe0 stripe1
            if {$end < $span1 && $stripe0 < $end + $slot && $stripe1 > $end} {
                if {$stripe0 - $slot - $start >= 4 * $um} {
                    set end [expr {$stripe0 - $slot}]
                } else {
                    set end [expr {min($stripe1, $span1)}]
                }
            }
        }
        lappend fingers [list $start $end]
        set start [expr {$end + $slot}]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach finger $fingers {
        lassign $finger finger0 finger1
        if {$across} {
            set strap [list $long0 $finger0 $long1 $finger1]
        } else {
            set strap [list $finger0 $long0 $finger1 $long1]
        }
        odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1

        # Vias where the strap and its ring are on different layers
        if {$strap_layer ne $ring_layer} {
            via_array $swire [expr {max($strap_x0, $ring_x0)}] [expr {max($strap_y0, $ring_y0)}] \
                [expr {min($strap_x1, $ring_x1)}] [expr {min($strap_y1, $ring_y1)}] $crossing
        }

        # A TopMetal2 VSS strap drops onto the pad's TopMetal1 vss band, clear
        # of the vias of the grid generator's own connection to that band.
        if {$net_name eq "VSS" && $strap_layer eq $top_metal2} {
            set band0 [pad_point $pad $side 178.0]
            set band1 [pad_point $pad $side 160.0]
            via_array $swire [expr {min($band0, $band1)}] $strap_y0 [expr {max($band0, $band1)}] $strap_y1 $crossing
        }
    }
    lassign [lindex $fingers 0] finger0 finger1
    if {$across} {
        set strap [list $long0 $finger0 $long1 $finger1]
    } else {
        set strap [list $finger0 $long0 $finger1 $long1]
    }
    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1

    # Feed point for the drop analysis, in the middle of the first finger's
    # part inside the pad
    set inside_x0 [expr {max($strap_x0, [$box xMin])}]
    set inside_x1 [expr {min($strap_x1, [$box xMax])}]
    set inside_y0 [expr {max($strap_y0, [$box yMin])}]
    set inside_y1 [expr {min($strap_y1, [$box yMax])}]
    dict lappend feed_points $net_name [format {["%s", %.2f, %.2f]} [$strap_layer getName] \
        [expr {($inside_x0 + $inside_x1) / 2.0 / $um}] [expr {($inside_y0 + $inside_y1) / 2.0 / $um}]]
}

set feed_file [open build/chip/reports/pdn_feed_points.txt w]
dict for {net_name points} $feed_points {
    puts $feed_file "sources.$net_name = \[[join $points {, }]\]"
}
close $feed_file
puts [exec cat build/chip/reports/pdn_feed_points.txt]

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db build/chip/4_pdn.odb
