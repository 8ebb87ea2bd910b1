# =============================================================================
# pdn.tcl
# Lane grid with TopMetal1 supply pins
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/3_scan_flops.odb
source flow/load.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins, which the chip's TopMetal2
# mesh joins from above.
define_pdn_grid -name lane -pins TopMetal1
add_pdn_stripe  -grid lane -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid lane -layer TopMetal1 -width 2.20 -pitch 45.6 -offset 11.4
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------
# The memories' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, which
# the cell grid never touches. Metal5 straps across each memory pick them up
# and rise to the TopMetal1 straps.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_*} -orient {R0 MX} -halo {0 0 0 0}
add_pdn_stripe  -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/lane/4_pdn.odb
