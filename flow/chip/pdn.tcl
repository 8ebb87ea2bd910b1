# =============================================================================
# pdn.tcl
# Core ring and TopMetal mesh fed from the pads
# =============================================================================
set level      chip
set top        singida_chip
set checkpoint build/chip/3_scan.odb
source flow/load.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core ring and mesh
# -----------------------------------------------------------------------------
# The ring takes the four core pads of each rail. TopMetal2 runs east-west
# over everything, the keep-out included, and TopMetal1 runs north-south
# wherever no lane or keep-out blocks it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
    -core_offsets 6.0 -connect_to_pads
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# Each lane brings its own TopMetal1 straps as pins. The mesh joins them from
# TopMetal2 with vias alone.
define_pdn_grid -name lanes -macro -cells demod_lane -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db build/chip/4_pdn.odb
