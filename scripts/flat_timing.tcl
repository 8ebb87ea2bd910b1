# =============================================================================
# flat_timing.tcl
# Flat chip and lane timing in one mode and corner
# =============================================================================
# Environment: MODE (func, shift, bist, capture), CORNER (slow or fast),
# CHIP_SIGNOFF and LANE_SIGNOFF, the sign-off run folders of each level,
# whose layout/final.v and parasitics/CORNER.spef are read.
source flow/kit.tcl

set mode         $::env(MODE)
set chip_signoff $::env(CHIP_SIGNOFF)
set lane_signoff $::env(LANE_SIGNOFF)
set corner_name  [dict get $stdcell_corner $corner]
set reports      build/chip/reports/flat
file mkdir $reports

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# A missing view stops the run, so that no figure stands without its data.
set chip_netlist $chip_signoff/layout/final.v
set lane_netlist $lane_signoff/layout/final.v
set chip_spef    $chip_signoff/parasitics/$corner_name.spef
set lane_spef    $lane_signoff/parasitics/$corner_name.spef
foreach path [list $chip_netlist $lane_netlist $chip_spef $lane_spef] {
    if {![file exists $path]} {
        error "flat timing needs $path"
    }
}

read_liberty $stdcell_lib
read_liberty $io_lib
foreach lib $sram_libs {
    read_liberty $lib
}

# The lane's netlist goes first, so that the chip's demod_lane instances
# link to its gates and not to the abstract.
read_verilog $lane_netlist
read_verilog $chip_netlist
link_design singida_chip

# -----------------------------------------------------------------------------
# Parasitics of each level
# -----------------------------------------------------------------------------
read_spef $chip_spef
set lanes [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == demod_lane"] { get_full_name $cell }]]
if {[llength $lanes] != 3} {
    error "the chip netlist holds [llength $lanes] lanes, not 3"
}
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}

read_sdc flow/chip/$mode.sdc
set_propagated_clock [all_clocks]

# Every driver must carry parasitics, except the top ports, whose nets end
# on the pads' bond pins and have no wire, and the tree's dummy loads, whose
# outputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[llength [get_ports -quiet $name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    error "[llength $unannotated] drivers carry no parasitics, such as [lrange $unannotated 0 4]"
}

# -----------------------------------------------------------------------------
# Paths across the lane boundary
# -----------------------------------------------------------------------------
set boundary [get_pins -hierarchical -filter "direction != internal" [lmap lane $lanes { string cat $lane /* }]]
set report   $reports/${mode}_$corner.txt
set summary  [open $report w]
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000 -sort_by_slack]
    set worst  ""
    set failed 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failed
        }
    }
    puts $summary [format "flat %-8s %-5s %-5s across lanes: worst %8.3f ns, %4d of %4d paths failing" \
        $mode $corner $kind [expr {$worst eq "" ? "nan" : $worst}] $failed [llength $paths]]
}
puts $summary [format "flat %-8s %-5s whole chip: setup WNS %8.3f ns TNS %10.3f ns, hold WNS %8.3f ns" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -through $boundary -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -through $boundary -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
puts [exec head -3 $report]
