# =============================================================================
# picture.tcl
# Picture of a level's placed layout
# =============================================================================
source flow/kit.tcl
set level $::env(LEVEL)

read_db build/$level/5_place.odb
write_def build/$level/5_place.def

# The picture draws every instance as the outline that its LEF gives.
set lefs [concat [list $stdcell_lef] $sram_lefs]
if {$level eq "chip"} {
    lappend lefs {*}$io_lefs build/lane/demod_lane.lef
}
set lef_args [concat {*}[lmap lef $lefs { list --lef $lef }]]
puts [exec $::env(PICTURE_PYTHON) scripts/layout_picture.py \
    build/$level/5_place.def build/$level/${level}_place.png {*}$lef_args 2>@1]
