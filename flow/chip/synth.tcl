# =============================================================================
# synth.tcl
# Chip synthesis with the lane kept as a black box
# =============================================================================
yosys -import
source flow/kit.tcl

set top     singida_chip
set out_dir build/chip

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
read_liberty -lib $stdcell_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}
read_liberty -lib $io_lib

# The lane is hardened on its own and enters the chip as a macro. Its ports
# come from its own RTL, read first and kept as a black box.
read_slang --top demod_lane --ignore-assertions {*}$::env(LANE_FILES)
blackbox demod_lane
set chip_files [lsearch -all -inline -not -glob $::env(RTL_FILES) rtl/lane/*]
read_slang --top $top --ignore-assertions {*}$chip_files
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
set stat_args [concat -liberty $stdcell_lib -liberty $io_lib]
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
