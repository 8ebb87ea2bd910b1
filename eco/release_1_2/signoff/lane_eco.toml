# =============================================================================
# lane_eco.toml
# Sign-off configuration of the lane with the bit hold
# =============================================================================
include = "signoff/lane.limits.toml"
name    = "lane_eco"
design  = "designs/lane_eco.json"

[files]
synth = "build/lane_eco/synth.v"
odb   = "build/lane_eco/final.odb"
gds   = "build/lane_eco/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
# The change is made on release 1.1's routed lane, which keeps its ports,
# pins, outline, placement and clock tree. The hold flop is a new sink of the
# lane clock, and fillers give way where the new cells are placed. The names
# below stand until the lane ECO stage reports the exact ones, and a name
# that matches no change fails the check.
[frozen]
start  = "build/lane/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold_released$_SDFFE_PN0P_", "_33461_", "_17199_", "_17200_", "_17212_", "_17213_"]
reason = "hold_released is the bit hold's new register, a new sink of the lane clock; _33461_ drove bit_valid's output buffer and _17199_, _17200_, _17212_ and _17213_ the idle flop's input in release 1.1, and the ECO stage removes them as dead logic once the patch drives both pins"

# The bounds come from the ECO plan (cones.py on the two syntheses, commit
# 843efe1, where the proof of every unchanged point added the idle flop's
# input): 30 cells and one register copied from the patched netlist, with 16
# frozen gates shared, one buffer for the rewired port, up to 8 antenna
# diodes or repair buffers, and no start cell moved. Rerouted are the 32 new
# nets, the 30 frozen nets that gain a patch load, the 3 nets that lose a
# rewired pin and the nets that lose a removed gate's input, about 80, with
# 10 for diodes and repair; every other net keeps its wiring. The first
# plan, of 23 cells, allowed 60 rerouted nets.
#
# Sign-off also counts the output net of each removed gate as rerouted,
# because its wiring goes with the gate. This plan left those 5 nets out,
# and runs 30 to 32 count 93. A later ECO plan adds one net for every gate
# that it removes.
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 90

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# The kit's corners, each timed with the kit's own standard-cell Liberty
# (revision 0.1.4, which the flow optimizes against) in place of the flow
# platform's copy (revision 0.1.3), and with the pad library of the same
# process corner, which the chip bench around the lane needs.
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
lib       = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# -----------------------------------------------------------------------------
# Timing modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/lane/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/lane/bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/lane/capture.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The lane clock comes from a root clock gate and its buffer in the chip.
[[timing.port]]
name    = "clk"
driver  = "sg13g2_buf_8"

# Chip registers drive and sample every other port across about 1.5 mm of
# wire from the north and east strips, so 40% of the period is left outside.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 10.0

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# -----------------------------------------------------------------------------
# Test logic
# -----------------------------------------------------------------------------
# The hold flop stays off the chains, which keep release 1.1's order.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the two lane chains are stitched after placement and work only with scan_en and test_mode high"

# The lane holds no reset synchronizer or clock mux, so nothing inside reads
# test_mode. The port stays, as the chip drives every lane's test controls.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no reset synchronizer or clock mux for test_mode to bypass; the port exists for the chip's uniform test wiring"
