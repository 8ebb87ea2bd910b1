# =============================================================================
# picture.tcl
# Picture of a level's placed or routed layout
# =============================================================================
source flow/kit.tcl
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
set name  [regsub {^\d+_} $stage ""]

read_db build/$level/$stage.odb

# Fill cells would cover every row, so the picture leaves them out.
remove_fillers
write_def build/$level/${stage}_picture.def

# The picture draws every instance as the outline that its LEF gives.
set lefs [concat [list $stdcell_lef] $sram_lefs]
if {$level eq "chip"} {
    lappend lefs {*}$io_lefs build/lane/demod_lane.lef
}
set lef_args [concat {*}[lmap lef $lefs { list --lef $lef }]]
if {[info exists ::env(HIGHLIGHT)]} {
    lappend lef_args --highlight $::env(HIGHLIGHT)
}
puts [exec $::env(PICTURE_PYTHON) scripts/layout_picture.py \
    build/$level/${stage}_picture.def build/$level/${level}_$name.png {*}$lef_args 2>@1]
