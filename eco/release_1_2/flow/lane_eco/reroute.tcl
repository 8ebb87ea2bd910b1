# =============================================================================
# reroute.tcl
# Next routing session of the patched lane
# =============================================================================
# The nets that the last session left in a violation, or with a new antenna
# diode, lose their wires and are routed again with every other net held.
# PASS numbers the session; the router runs ten iterations in the second and
# twenty after.
set checkpoint build/lane_eco/9_patch.odb
source flow/lane_eco/common.tcl
source $out/patch_state.tcl

set file [open $out/reroute_nets.txt]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
if {[llength $names] == 0} {
    error "reroute_nets.txt lists no net"
}
puts "reroute pass $::env(PASS): [llength $names] nets"
set end_iteration [expr {$::env(PASS) == 2 ? 10 : 20}]
set reroute [route_nets $names $reports/eco_drc.rpt $end_iteration]
write_db $out/9_patch.odb
write_reroute $reroute
add_rerouted $reroute

extracted_timing $out/patch.spef
set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
write_corner_summary $reports/eco_patch.txt patch
