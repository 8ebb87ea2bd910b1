# =============================================================================
# final.tcl
# Frozen chip on the ECO lane's abstract
# =============================================================================
source flow/kit.tcl
set_thread_count 4
set chip_build $::env(CHIP_BUILD)
set lane_build $::env(LANE_BUILD)

# -----------------------------------------------------------------------------
# Chip read back on the lane's abstract
# -----------------------------------------------------------------------------
# The chip is read back from its own DEF, not carried over as a database,
# so that it holds the ECO lane's abstract in place of the one it was routed
# against. The views are read in the chip flow's order.
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lef $io_lefs {
    read_lef $lef
}
read_lef $lane_build/demod_lane.lef
read_def $chip_build/start.def

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------
# Views go out before extraction, which drops the router's patches.
write_db      $chip_build/final.odb
write_def     $chip_build/final.def
write_verilog $chip_build/final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# One extraction, as in the chip flow. Sign-off scales its capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, so each corner gets a
# copy at that scale for the timing sessions.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $chip_build/final.spef

set file [open $chip_build/final.spef]
set text [read $file]
close $file
foreach {name scale} {slow 1.12 typical 1 fast 0.88} {
    set corner_text $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $corner_text "*C_UNIT $scale PF" corner_text]} {
        error "$chip_build/final.spef has no capacitance unit line"
    }
    set file [open $chip_build/final_$name.spef w]
    puts -nonewline $file $corner_text
    close $file
}
