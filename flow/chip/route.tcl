# =============================================================================
# route.tcl
# Chip fillers and detailed route
# =============================================================================
set level      chip
set top        singida_chip
set checkpoint build/chip/7_groute.odb
source flow/load.tcl

source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# -----------------------------------------------------------------------------
# Fillers
# -----------------------------------------------------------------------------
# Plain fillers only, placed before the router so that it sees them.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set reports build/chip/reports
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# -----------------------------------------------------------------------------
# Antennas on the routed wires
# -----------------------------------------------------------------------------
# The global route's antenna estimate misses a few long nets, so the routed
# wires are checked, diodes are added where they fail, and the router runs
# again, three rounds at most. Fillers leave room for the diodes meanwhile.
set fillers {sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/route_antennas.txt

set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]
}
set summary [open $reports/route_summary.txt w]
puts $summary [format "%-24s %10d" "router violations" $violations]
close $summary
puts [exec cat $reports/route_summary.txt]

write_db build/chip/8_route.odb
