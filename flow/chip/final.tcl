# =============================================================================
# final.tcl
# Chip views and parasitics after routing
# =============================================================================
set level      chip
set top        singida_chip
set checkpoint build/chip/9_size.odb
source flow/load.tcl

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------
# Views go out before extraction, which drops the router's patches.
write_db      build/chip/final.odb
write_def     build/chip/final.def
write_verilog build/chip/final.v
write_verilog -include_pwr_gnd build/chip/final_pg.v

# -----------------------------------------------------------------------------
# Die size and fill exclusions for the GDS
# -----------------------------------------------------------------------------
file mkdir build/chip/gds
set die [$block getDieArea]
set die_file [open build/chip/gds/die.txt w]
puts $die_file [format "%.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $die_file

# Pads and bond pads keep their own layout, and the monitor keep-out takes
# nothing below TopMetal2, so none of them is filled. The I/O fillers and
# corners are filled around their supply bands, which the global density
# needs.
set core     [$block getCoreArea]
set keep_out [expr {round(300.0 * $dbu)}]
set exclude  [open build/chip/gds/fill_exclude.txt w]
puts $exclude [format "%.3f %.3f %.3f %.3f" \
    [expr {([$core xMax] - $keep_out) / double($dbu)}] [expr {([$core yMax] - $keep_out) / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![string match {sg13g2_IOPad*} [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "bondpad_70x70"} {
        continue
    }
    set box [$inst getBBox]
    puts $exclude [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $exclude

# -----------------------------------------------------------------------------
# Parasitics and timing by corner
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef build/chip/final.spef
read_spef build/chip/final.spef

read_sdc flow/chip/func.sdc
set_propagated_clock [all_clocks]
set reports build/chip/reports
set summary [open $reports/final_summary.txt w]
puts $summary [format "%-24s %10.3f ns" "worst setup slack"    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %10.3f ns" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %10.3f ns" "worst hold slack"     [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [exec cat $reports/final_summary.txt]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/final_setup.txt
