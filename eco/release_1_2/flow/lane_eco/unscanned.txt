# =============================================================================
# unscanned.txt
# Flops of the ECO lane left out of the scan chains, one a line: the instance
# name in the routed database, then the reason. make own-floorplan passes this
# list to scripts/check_floorplan.py for the ECO lane only; the check fails on
# a flop that is neither a scan flop nor listed, and on a listed name that is
# not such a flop.
# =============================================================================
hold_released$_SDFFE_PN0P_  the bit hold's register, added by the lane ECO (design review, row E3). Stitching it would cut a net of a routed chain and change the chain order that the chip's scan netlist and shift simulation take from release 1.1, so the chains stay as built (1,439 and 1,439 flops). Cost: the 20 patch cells that reach no observed point but through it (flow/lane_eco/cones.py, reports/cones.json) are not tested by scan.
