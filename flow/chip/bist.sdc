# =============================================================================
# bist.sdc
# Chip constraints in at-speed memory BIST
# =============================================================================
source [file join [file dirname [info script]] func.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The March run holds every lane's BIST select high, which keeps the lane
# clock gates open and leaves only the BIST side of the memory ports timed.
set_case_analysis 1 [get_pins {u_core.bist_select*/Q}]
