# =============================================================================
# floorplan.tcl
# Lane band outline sized from the synthesized netlist
# =============================================================================
set level lane
set top   demod_lane
source flow/load.tcl
read_sdc flow/lane/func.sdc

# ABC strings buffers in series on wide selects. They go here, and the place
# stage buffers those nets again from their real loads.
remove_buffers

# -----------------------------------------------------------------------------
# Cell and memory areas
# -----------------------------------------------------------------------------
set cell_area  0.0
set sram_area  0.0
set sram_width 0.0
set sram_rows  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area  [expr {$sram_area + $area}]
        set sram_width [expr {$sram_width + double([$master getWidth]) / $dbu}]
        lappend sram_rows [expr {double([$master getHeight]) / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sram_count [llength $sram_rows]
set sram_tallest [tcl::mathfunc::max {*}$sram_rows]

# Scan turns every flop into its scan twin, and the clock tree and repair add
# about 15% more, so the band is sized for the area after both.
set flops       [llength [all_registers -edge_triggered -cells]]
set plain_flop  [[[ord::get_db] findMaster sg13g2_dfrbpq_1] getWidth]
set scan_flop   [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]
set row_height  3.78
set scan_area   [expr {$flops * double($scan_flop - $plain_flop) / $dbu * $row_height}]
set final_area  [expr {($cell_area + $scan_area) * 1.15}]

# -----------------------------------------------------------------------------
# Band height at 60% free-area density
# -----------------------------------------------------------------------------
set site_width   0.48
set halo         20.0
set sram_gap     10.0
set density      0.60
set band_width   [expr {floor(1450.0 / $site_width) * $site_width}]
set blocked_area [expr {$sram_area + $sram_width * $halo + ($sram_count - 1) * $sram_gap * ($sram_tallest + $halo)}]
set band_height  [expr {($final_area / $density + $blocked_area) / $band_width}]
set band_height  [expr {max(ceil($band_height / $row_height), ceil(($sram_tallest + $halo) / $row_height) + 20) * $row_height}]
set free_density [expr {$final_area / ($band_width * $band_height - $blocked_area)}]

set report [open build/lane/reports/floorplan.txt w]
puts $report [format "%-28s %12.0f um2" "standard cells" $cell_area]
puts $report [format "%-28s %12d"       "flops" $flops]
puts $report [format "%-28s %12.0f um2" "after scan, tree, repair" $final_area]
puts $report [format "%-28s %12.0f um2" "memories, halos, gaps" $blocked_area]
puts $report [format "%-28s %12.2f um" "band width" $band_width]
puts $report [format "%-28s %12.2f um" "band height" $band_height]
puts $report [format "%-28s %12.1f %%" "free-area density" [expr {100.0 * $free_density}]]
close $report

# The chip sizes its core from what the three lanes hold.
set content [open build/lane/reports/content.txt w]
puts $content [format "%.0f" [expr {$final_area + $sram_area}]]
close $content

# -----------------------------------------------------------------------------
# Outline, rows and tracks
# -----------------------------------------------------------------------------
# A margin of two sites and three tracks keeps the rails' and straps' ends
# inside the die, so that nothing of the lane pokes into a neighbour.
set margin_x [expr {2 * $site_width}]
set margin_y 1.26
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $band_width [expr {$band_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$band_width - $margin_x}] [expr {$band_height + $margin_y}]]
source flow/tracks.tcl

write_db build/lane/1_floorplan.odb
