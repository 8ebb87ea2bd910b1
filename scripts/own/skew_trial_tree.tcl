# =============================================================================
# skew_trial_tree.tcl
# Quick clock tree on a copy of the placed lane
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/5_place.odb
source flow/load.tcl
set_thread_count 4

read_sdc flow/lane/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# Stock settings, because this tree only gives the skew check a database
# to read until the lane flow builds its own.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
detailed_placement
write_db $::env(TRIAL_DB)
