# =============================================================================
# abstract.tcl
# Lane LEF abstract and one timing view per corner
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/5_place.odb
source flow/load.tcl

# The views leave out the clock port's driver, which write_timing_model would
# otherwise add to every arc.
set ::lane_view 1
read_sdc flow/lane/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name demod_lane_$corner -cell_name demod_lane build/lane/demod_lane_$corner.lib

# The chip needs the outline only once, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/lane/demod_lane.lef
}
