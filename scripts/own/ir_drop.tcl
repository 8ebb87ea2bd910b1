# =============================================================================
# ir_drop.tcl
# Static drop of one level at gate-level power
# =============================================================================
set level $::env(LEVEL)
set out   $::env(OUT)

# -----------------------------------------------------------------------------
# Design, parasitics and activity
# -----------------------------------------------------------------------------
# The pad Liberty is left out, so pads draw no core current. It does not
# split pad power between the core and I/O supplies.
source flow/kit.tcl
read_liberty $stdcell_lib
foreach lib $sram_libs { read_liberty $lib }
if {$level eq "chip"} {
    read_liberty $::env(LANE_LIB)
}
read_db $::env(DB)
read_spef $::env(SPEF)

# The grid's resistances are the technology LEF's. A database written after
# set_layer_rc holds the platform's wire-estimate values instead.
set tech [ord::get_db_tech]
foreach {name value} $::env(LAYER_RESISTANCE) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "the database has no layer $name"
    }
    puts [format "LAYER %s %.5g ohm in the database, %.5g in the technology LEF" $name [$layer getResistance] $value]
    $layer setResistance $value
}

# The chip's func constraints name a pad cell as the input driver, so the
# chip takes its core clock alone.
if {$level eq "chip"} {
    create_clock -name clk_core -period 8.6806 [get_ports clk_core]
} else {
    read_sdc flow/lane/func.sdc
}
read_saif -scope $::env(SCOPE) $::env(SAIF)

# Each lane counts with its own gate-level power, SRAMs included.
if {$level eq "chip"} {
    foreach {instance watts} $::env(LANE_POWERS) {
        set_pdnsim_inst_power -inst $instance -power $watts
    }
}
report_power

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
# The lane is fed over its supply pins. The chip is fed at its core pads, and
# the solver attaches a source only to the net's top layer, so a point that
# lies on a lower layer moves to the nearest top-layer shape of its net.
proc feed_file {net points path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set top   -1
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    set file [open $path w]
    foreach point $points {
        set x [expr {round([lindex $point 0] * $dbu)}]
        set y [expr {round([lindex $point 1] * $dbu)}]
        set best ""
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] != $top} {
                    continue
                }
                set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
                set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
                set distance [expr {hypot($near_x - $x, $near_y - $y) / $dbu}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $near_x $near_y [[$box getTechLayer] getName]]
                }
            }
        }
        lassign $best distance near_x near_y layer
        puts [format "FEED %s %.2f %.2f moved %.2f um to %s" $net [lindex $point 0] [lindex $point 1] $distance $layer]
        puts $file [format "%.3f, %.3f, %.1f, %s" [expr {$near_x / double($dbu)}] [expr {$near_y / double($dbu)}] \
            $::env(FEED_SIZE) [expr {$net eq "VSS" ? 0.0 : 1.2}]]
    }
    close $file
}

# -----------------------------------------------------------------------------
# Drop per rail
# -----------------------------------------------------------------------------
foreach net {VDD VSS} {
    if {$level eq "chip"} {
        feed_file $net $::env(FEED_$net) $out/feed_$net.loc
        analyze_power_grid -net $net -vsrc $out/feed_$net.loc -voltage_file $out/$level.$net.csv
    } else {
        analyze_power_grid -net $net -voltage_file $out/$level.$net.csv
    }
}
puts "IR DROP DONE"
