# =============================================================================
# synth.tcl
# Lane synthesis to SG13G2 cells with clock gates
# =============================================================================
yosys -import
source flow/kit.tcl

set top     demod_lane
set out_dir build/lane

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
read_liberty -lib $stdcell_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
synth -top $top -flatten -noabc -run :check
opt_clean -purge

# Every enable shared by four flops or more gets a kit gate. This runs on
# single-bit flops, since on whole registers the size limit would count
# registers and skip most banks. SCE stays low until scan insertion ties it
# to the test enable.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Flops keep their RTL names, which equivalence and scan scripts rely on.
splitnets
yosys rename -wire {t:$_*DFF*}

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

abc -liberty $stdcell_lib {*}$dont_use_args -D 8680 \
    -script $::env(FLOW_HOME)/scripts/abc_area.script
setundef -zero
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------
set stat_args [concat -liberty $stdcell_lib {*}[lmap lib $sram_libs { list -liberty $lib }]]
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
