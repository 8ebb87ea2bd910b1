# =============================================================================
# load.tcl
# OpenROAD session setup shared by every stage
# =============================================================================
source flow/kit.tcl
set_thread_count 6

# -----------------------------------------------------------------------------
# Liberty of the loaded corner
# -----------------------------------------------------------------------------
read_liberty $stdcell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
if {$level eq "chip"} {
    read_liberty $io_lib
    read_liberty build/lane/demod_lane_$corner.lib
}

# -----------------------------------------------------------------------------
# Checkpoint or netlist
# -----------------------------------------------------------------------------
if {[info exists checkpoint]} {
    read_db $checkpoint
} else {
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    if {$level eq "chip"} {
        foreach lef $io_lefs {
            read_lef $lef
        }
        read_lef build/lane/demod_lane.lef
    }
    read_verilog build/$level/synth.v
    link_design $top
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
