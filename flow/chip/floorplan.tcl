# =============================================================================
# floorplan.tcl
# Chip outline, core and pad ring
# =============================================================================
set level chip
set top   singida_chip
source flow/load.tcl
read_sdc flow/chip/func.sdc

# ABC strings buffers in series on wide selects. They go here, and the place
# stage buffers those nets again from their real loads. The divider's clock
# buffer carries clk_div and stays.
set div_buffer [get_cells u_core.u_clock_reset.u_div_buffer.u_buf]
set_dont_touch $div_buffer
remove_buffers
unset_dont_touch $div_buffer

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------
# The lane floorplan sets the core side at 53% utilization and spans its
# bands across that core, so the chip takes the side from there.
set core_file [open build/lane/reports/core.txt]
set lane_core [string trim [read $core_file]]
close $core_file
set core_side    [dict get $lane_core core_side]
set lane_content [dict get $lane_core lane_content]

set lane_master [[ord::get_db] findMaster demod_lane]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_count  0
set cell_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "demod_lane"} {
        incr lane_count
    } elseif {![$master isPad] && ![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# The lanes stack from the south strip (30 um) with 15 um between bands, and
# the 300 um keep-out row sits above them with a 10 um margin. West and east
# strips take 100 um together. Strip and gap snap up to the row grid, as the
# bands are placed.
set row_height   3.78
set keep_out     300.0
set south_strip  [expr {ceil(30.0 / $row_height) * $row_height}]
set lane_gap     [expr {ceil(15.0 / $row_height) * $row_height}]
set side_strips  100.0
set stack_height [expr {$south_strip + $lane_count * $lane_height + ($lane_count - 1) * $lane_gap + 10.0 + $keep_out}]
set stack_width  [expr {$lane_width + $side_strips}]

# Pad (180 um), bond pad and seal ring (140 um) and core ring (30 um) on
# every side.
set ring     350.0
set die_side [expr {ceil(($core_side + 2 * $ring) / 10.0) * 10.0}]

# The core's corner sits on the site grid across and on the row grid up, as
# rows need. Its width is whole sites, a fraction of a site short of its
# height at most.
set site_width  0.48
set core_x      [expr {round(($die_side - $core_side) / 2 / $site_width) * $site_width}]
set core_y      [expr {round(($die_side - $core_side) / 2 / $row_height) * $row_height}]
set core_width  [expr {floor($core_side / $site_width + 1e-6) * $site_width}]
if {$stack_width > $core_width + 0.005 || $stack_height > $core_side + 0.005} {
    error "the lane stack of [format %.2f $stack_width] x [format %.2f $stack_height] um does not fit a core of [format %.2f $core_width] x [format %.2f $core_side] um"
}

# Cells, memories and the keep-out against the whole core.
set content_area [expr {$cell_area * 1.15 + $lane_count * $lane_content}]
set utilization  [expr {$content_area / ($core_width * $core_side)}]

set report [open build/chip/reports/floorplan.txt w]
puts $report [format "%-28s %10.1f um" "lane stack width" $stack_width]
puts $report [format "%-28s %10.1f um" "lane stack height" $stack_height]
puts $report [format "%-28s %10.2f um" "core width" $core_width]
puts $report [format "%-28s %10.2f um" "core height" $core_side]
puts $report [format "%-28s %10.1f %%" "core utilization" [expr {100.0 * $utilization}]]
puts $report [format "%-28s %10.1f um" "die side" $die_side]
close $report

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_side}]]
source flow/tracks.tcl

# -----------------------------------------------------------------------------
# Pad order by side
# -----------------------------------------------------------------------------
# North and south run west to east, east and west run south to north. Signal
# pads are named by their port and supply pads by their master. Buses keep
# bit order, the core supply pair sits mid-side, and the I/O supply pair
# sits among the switching outputs.
set pad_order {
    IO_WEST  {adc_i[0-5] sg13g2_IOPadVdd sg13g2_IOPadVss adc_i[6-11] sg13g2_IOPadIOVdd adc_clk sg13g2_IOPadIOVss}
    IO_SOUTH {adc_q[0-5] sg13g2_IOPadVdd sg13g2_IOPadVss adc_q[6-11] sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
    IO_EAST  {out_data[0-7] sg13g2_IOPadIOVdd sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVss out_lane[0-1] out_valid out_clk}
    IO_NORTH {clk_core rst_n spi_sclk spi_cs_n spi_mosi spi_miso sg13g2_IOPadVdd sg13g2_IOPadVss test_mode scan_en lock[0-2]}
}
set side_word {IO_WEST west IO_SOUTH south IO_EAST east IO_NORTH north}

# Signal pads by the port on their pad pin, supply pads by master and side.
set pad_of_port {}
set supply_pads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
        continue
    }
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        dict set pad_of_port [[$pad_pin getNet] getName] [$inst getName]
    } else {
        lappend supply_pads $inst
    }
}

set placed_pads {}
dict for {row entries} $pad_order {
    set names {}
    foreach entry $entries {
        if {[regexp {^(\w+)\[(\d+)-(\d+)\]$} $entry -> bus low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend names [dict get $pad_of_port "$bus\[$bit\]"]
            }
        } elseif {[dict exists $pad_of_port $entry]} {
            lappend names [dict get $pad_of_port $entry]
        } else {
            set side [dict get $side_word $row]
            set found [lsearch -all -inline -regexp [lmap inst $supply_pads {
                expr {[[$inst getMaster] getName] eq $entry ? [$inst getName] : [continue]}
            }] "_${side}$"]
            if {[llength $found] != 1} {
                error "no single $entry pad for the $side side: $found"
            }
            lappend names [lindex $found 0]
        }
    }
    dict set row_pads $row $names
    lappend placed_pads {*}$names
}
set pad_count [expr {[dict size $pad_of_port] + [llength $supply_pads]}]
if {[llength $placed_pads] != $pad_count || [llength [lsort -unique $placed_pads]] != $pad_count} {
    error "pad order holds [llength $placed_pads] pads, the netlist $pad_count"
}

# -----------------------------------------------------------------------------
# Pad ring
# -----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1   -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

dict for {row names} $row_pads {
    place_pads -row $row {*}$names
}
place_corners sg13g2_Corner

# Fillers close every gap, so that no supply pad abuts another pad directly.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $placed_pads
remove_io_rows

write_db build/chip/1_floorplan.odb
