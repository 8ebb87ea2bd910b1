# =============================================================================
# macros.tcl
# Memories along the north edge in data-flow order
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/2_pins.odb
source flow/load.tcl

# -----------------------------------------------------------------------------
# Memories by query
# -----------------------------------------------------------------------------
# Data-flow order from west: sample buffer, coefficients, survivors.
set flow_order {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [list [lsearch $flow_order [[$inst getMaster] getName]] $inst]
    }
}
set memories [lmap entry [lsort -integer -index 0 $memories] { lindex $entry 1 }]
if {[llength $memories] != [llength $flow_order]} {
    error "expected [llength $flow_order] memories, found [llength $memories]"
}

# -----------------------------------------------------------------------------
# Strip along the north edge
# -----------------------------------------------------------------------------
set core       [$block getCoreArea]
set gap        [expr {round(10.0 * $dbu)}]
set halo       [expr {round(20.0 * $dbu)}]
set site       [expr {round(0.48 * $dbu)}]

set strip_width [expr {([llength $memories] - 1) * $gap}]
foreach inst $memories {
    incr strip_width [[$inst getMaster] getWidth]
}

# The strip is centred, which leaves equal west and east columns for the
# front end and the detector.
set x [expr {[$core xMin] + (([$core dx] - $strip_width) / 2 / $site) * $site}]
foreach inst $memories {
    set master [$inst getMaster]
    set y [expr {[$core yMax] - [$master getHeight]}]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation R0 -exact
    set x [expr {(($x + [$master getWidth] + $gap + $site - 1) / $site) * $site}]
}

# -----------------------------------------------------------------------------
# Halos and gaps
# -----------------------------------------------------------------------------
# Every pin sits on the south face, so only that face gets a halo. The gaps
# between memories are closed to cells, since a narrow channel there would
# only hold cells cut off from their logic.
set first [lindex $memories 0]
set last  [lindex $memories end]
set strip_left  [[$first getBBox] xMin]
set strip_right [[$last getBBox] xMax]
foreach inst $memories {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]
}
foreach left [lrange $memories 0 end-1] right [lrange $memories 1 end] {
    set low [expr {min([[$left getBBox] yMin], [[$right getBBox] yMin]) - $halo}]
    odb::dbBlockage_create $block [[$left getBBox] xMax] $low [[$right getBBox] xMin] [$core yMax]
}

# Rows go wherever a cell can't, so no Metal1 rail is left stranded in a gap.
cut_rows -halo_width_x 10 -halo_width_y 20
write_db build/lane/3_macros.odb
