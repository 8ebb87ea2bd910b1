# =============================================================================
# kit.tcl
# SG13G2 platform, library and memory file paths
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
} else {
    set corner slow
}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
set tech_lef    $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set io_lefs     [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]

set srams {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set sram_lefs [lmap sram $srams { string cat $kit_dir/sg13g2_sram/lef/$sram.lef }]

# -----------------------------------------------------------------------------
# Timing views by corner
# -----------------------------------------------------------------------------
set stdcell_corner [dict create slow slow_1p08V_125C     typical typ_1p20V_25C   fast fast_1p32V_m40C]
set sram_corner    [dict create slow slow_1p08V_125C     typical typ_1p20V_25C   fast fast_1p32V_m55C]
set io_corner      [dict create slow slow_1p08V_3p0V_125C typical typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C]

set stdcell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $stdcell_corner $corner].lib
set io_lib      $kit_dir/sg13g2_io/lib/sg13g2_io_[dict get $io_corner $corner].lib
set sram_libs   [lmap sram $srams { string cat $kit_dir/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib }]

# -----------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# -----------------------------------------------------------------------------
# Pads would otherwise serve ABC as buffers, and the clock gates enter only
# through clockgate and the wrappers.
set dont_use {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}
