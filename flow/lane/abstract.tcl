# =============================================================================
# abstract.tcl
# Routed lane LEF abstract and one timing view per corner
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/final.odb
if {[info exists ::env(ABSTRACT_SOURCE)]} {
    set checkpoint $::env(ABSTRACT_SOURCE)
}
source flow/load.tcl

# The views leave out the clock port's driver, which write_timing_model would
# otherwise add to every arc. The scan controls stay free, so that the chip
# can time the scan ports in shift mode too.
set ::lane_view 1
set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
# The continuous integration run takes its views from the placed lane, which
# has no wires to extract.
if {$checkpoint eq "build/lane/final.odb"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name demod_lane_$corner -cell_name demod_lane build/lane/demod_lane_$corner.lib

# The chip needs the outline only once, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/lane/demod_lane.lef
}
