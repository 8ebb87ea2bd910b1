# =============================================================================
# start.tcl
# DEF of the frozen chip's final database
# =============================================================================
read_db $::env(CHIP_START)
write_def $::env(CHIP_BUILD)/start.def
