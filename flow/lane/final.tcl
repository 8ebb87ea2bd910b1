# =============================================================================
# final.tcl
# Lane database, netlist, DEF and GDS for hand-off
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint $::env(ROUTED)
source flow/load.tcl

write_db      build/lane/final.odb
write_def     build/lane/final.def
write_verilog build/lane/final.v

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The memories' bit-cell kit holds cells that are empty by design.
set lefs [concat [list $tech_lef $stdcell_lef] $sram_lefs]
set gdss [concat [list $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds] \
    [lmap sram $srams { string cat $kit_dir/sg13g2_sram/gds/$sram.gds }]]
puts [exec $::env(PICTURE_PYTHON) flow/stream_gds.py build/lane/final.def build/lane/final.gds \
    --top $top \
    --tech $platform_dir/sg13g2.lyt \
    --map $platform_dir/sg13g2.map \
    {*}[concat {*}[lmap lef $lefs { list --lef $lef }]] \
    {*}[concat {*}[lmap gds $gdss { list --gds $gds }]] \
    --allow-empty {^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$} \
    2>@1]
