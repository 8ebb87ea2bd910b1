# =============================================================================
# start.tcl
# Extraction of the frozen lane for the ECO stage
# =============================================================================
# The stage reads the frozen lane's start slack from an extraction of its
# own, made the way that it extracts the patched lane, so that both ends are
# read alike (the frozen flow's last extraction, made before its final steps,
# held no coupling on the lane clock's input net). The session writes no
# database, since extraction drops the router's patches from the database in
# memory.
set checkpoint build/lane/final.odb
source flow/lane_eco/common.tcl
extracted_timing $out/frozen.spef
set ::clock_tree_built 1
read_sdc flow/lane/flow.sdc
write_corner_summary $reports/eco_start.txt start
