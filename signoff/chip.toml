# =============================================================================
# chip.toml
# Sign-off configuration of the pad ring and core
# =============================================================================
include = "signoff/chip.limits.toml"
design  = "designs/chip.json"
patience = 3

[files]
synth = "build/chip/synth.v"
odb   = "build/chip/final.odb"
def   = "build/chip/final.def"
gds   = "build/chip/final.gds"

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# The kit's corners, each timed with the kit's own standard-cell Liberty
# (revision 0.1.4, which the flow optimizes against) in place of the flow
# platform's copy (revision 0.1.3), and with the pad library of the same
# process corner.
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
sdc  = ["flow/chip/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/chip/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/chip/bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/chip/capture.sdc"]

# -----------------------------------------------------------------------------
# Board drivers and loads
# -----------------------------------------------------------------------------
# The ADC, the SPI host and the oscillator are taken to drive like the kit's
# own 16 mA output pad, and every output sees 10 pF of board.
[[timing.port]]
name    = "*"
driver  = "sg13g2_IOPadOut16mA"
load_ff = 10000.0

# Scan enters on adc_i[5:0] and leaves on out_data[5:0]. The tester gets 30%
# of the 40 ns test period on either side.
[[timing.port]]
name       = ["adc_i*", "adc_q*", "spi_mosi", "spi_cs_n"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 30.0]

[[timing.port]]
name       = ["out_data*", "out_lane*", "out_valid", "spi_miso"]
modes      = ["shift", "capture"]
output_pct = [0.0, 30.0]

# The output pads' own Liberty limits stop short of any board load, while
# their delay tables reach 30 pF.
[[timing.macro_pin]]
name   = ["pad_out_*/pad", "pad_adc_clk/pad", "pad_spi_miso/pad", "pad_lock_*/pad"]
reason = "a 10 pF board load is beyond the pad's max_capacitance but inside its delay tables"

# -----------------------------------------------------------------------------
# Blocks
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "demod_lane"
lef  = "build/lane/demod_lane.lef"
gds  = "build/lane/demod_lane.gds"
lib  = { slow = "build/lane/demod_lane_slow.lib", typical = "build/lane/demod_lane_typical.lib", fast = "build/lane/demod_lane_fast.lib" }

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*"]
modes  = ["func", "bist"]
reason = "spi_sclk runs only during frames, so the SPI flops take rst_n without a synchronizer. spi_cs_n is high during reset and leads the first edge by 40 ns, so the release is timed as recovery"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous assertion, released through the two-flop reset synchronizers in clk_core and clk_div"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds rst_n high while it clocks"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "mode pins held by case analysis in every mode and changed only with the clocks stopped"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
modes  = ["func", "bist"]
reason = "clears the clk_spi frame logic; the release leads the first spi_sclk edge by 40 ns and is timed as recovery"

[[crossing]]
scheme = "other"
from   = ["spi_mosi"]
reason = "sampled on spi_sclk only; its bits reach clk_core through the held frame fields"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.done_toggle"]
reason = "frame-done toggle into clk_core through u_done_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.held_write", "u_core.u_spi_slave.held_address", "u_core.u_spi_slave.held_data"]
reason = "frame fields held from the 16th edge until the next frame completes, loaded in clk_core on the synchronized frame-done toggle"

[[crossing]]
scheme = "static"
from   = ["u_core.u_spi_slave.response"]
reason = "loaded in clk_core during the frame gap and held while spi_sclk shifts it out"

# -----------------------------------------------------------------------------
# Test logic
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_core.u_lane0/scan_in[0]" = 0, "u_core.u_lane0/scan_in[1]" = 0, "u_core.u_lane1/scan_in[0]" = 0, "u_core.u_lane1/scan_in[1]" = 0, "u_core.u_lane2/scan_in[0]" = 0, "u_core.u_lane2/scan_in[1]" = 0 }
stage  = "layout"
reason = "the six chains are stitched into the lanes' scan inputs before the grid, and work only with scan_en and test_mode high. The lanes read scan_in only while their scan_en is high, so those pins are held as the RTL ties them"

# The lockup latches stand where each chain enters a lane, and each holds
# the chip segment's last bit through the high clock phase.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches at the lane entries, open while clk_core is low"

# -----------------------------------------------------------------------------
# Own deck
# -----------------------------------------------------------------------------
# The kit's recommended TopMetal2 space beside wide lines (TM2.bR), which the
# sign-off's drc leaves out and the kit's deck checks only between a wide
# line and a narrower one. The lane draws nothing on TopMetal2.
[decks]
own = ["signoff/rules/topmetal2_wide_space.drc"]

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------
# One point a core supply pad, where its strap from the core ring lies over
# the pad, as written by flow/chip/pdn.tcl in build/chip/reports.
[power]
sources.VDD = [["TopMetal2", 2189.25, 1423.00], ["TopMetal2", 1216.50, 2189.25], ["TopMetal2", 1048.50, 300.75], ["TopMetal2", 300.75, 1042.00]]
sources.VSS = [["TopMetal2", 2180.00, 1515.83], ["TopMetal1", 1353.50, 2180.00], ["TopMetal1", 1177.12, 310.00], ["TopMetal2", 310.00, 1128.83]]

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# A stuck read-data bit in a coefficient SRAM must make memory BIST report a
# fail, so the bench must fail.
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench"
