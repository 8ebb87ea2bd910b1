// =============================================================================
// lint.vlt
// Lint waivers for the lane control units
// =============================================================================

`verilator_config

// Kit models
lint_off -file "*/libs.ref/*"

// Scan inputs stay open until scan insertion
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/demod_lane.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/demod_lane.sv" -match "*'scan_in'*"

// The assertions sample rst_n through disable iff
lint_off -rule SYNCASYNCNET -file "*/rtl/lane/*"
