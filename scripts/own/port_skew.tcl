# =============================================================================
# port_skew.tcl
# Clock arrival spread at the lane's port registers
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint $::env(SKEW_DB)
if {![file exists $checkpoint]} {
    puts "PORT SKEW FAIL: no database $checkpoint"
    exit 1
}
source flow/load.tcl
set_thread_count 4
puts "read    $checkpoint"

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
read_sdc flow/lane/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    puts "read    $::env(SKEW_SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Without a tree every sink hangs on one net, and the spread says nothing.
set clock_cells [get_fanout -from [get_ports clk] -only_cells -flat]
set tree [get_cells -quiet $clock_cells -filter "ref_name =~ sg13g2_buf* || ref_name =~ sg13g2_inv*"]
if {[llength $tree] == 0} {
    puts "PORT SKEW FAIL: no buffer in the clock network of $checkpoint, so it has no clock tree"
    exit 1
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Registers that launch to an output or capture from an input through logic
# alone. Reset, clock and test pins are left out, since they reach every flop.
set flop_filter "ref_name =~ sg13g2_*df*"
set launch [get_cells -quiet [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] -filter $flop_filter]
set data_inputs [get_ports -quiet {smp_* reg_* bist_* run}]
set capture [get_cells -quiet [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] -filter $flop_filter]
set registers [lsort -unique [lmap cell [concat $launch $capture] {get_full_name $cell}]]
if {[llength $launch] == 0 || [llength $capture] == 0} {
    puts "PORT SKEW FAIL: found [llength $launch] launching and [llength $capture] capturing port registers"
    exit 1
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
set arrivals {}
foreach register $registers {
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "PORT SKEW FAIL: no clock arrival at $register/CLK"
        exit 1
    }
    lappend arrivals [list $register $arrival]
}
set sorted [lsort -real -index 1 $arrivals]
set earliest [lindex $sorted 0]
set latest   [lindex $sorted end]
set sum 0.0
foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]

# Every port register must lie within 300 ps or 2% of the period of the
# mean, whichever is larger.
set period [get_property [get_clocks clk_core] period]
set limit  [expr {max(0.300, 0.02 * $period)}]
set worst  [expr {max([lindex $latest 1] - $mean, $mean - [lindex $earliest 1])}]

puts [format "corner          %s" $corner]
puts [format "clock tree      %d buffers and inverters" [llength $tree]]
puts [format "port registers  %d launching, %d capturing, %d in all" [llength $launch] [llength $capture] [llength $registers]]
puts [format "mean arrival    %.3f ns" $mean]
puts [format "earliest        %.3f ns  %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "latest          %.3f ns  %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "spread          %.3f ns" [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
puts [format "worst from mean %.3f ns (at most %.3f)" $worst $limit]
if {$worst > $limit} {
    puts [format "PORT SKEW FAIL: a port register lies %.3f ns from the mean, over %.3f ns" $worst $limit]
    exit 1
}
puts [format "PORT SKEW PASS: every port register within %.3f ns of the mean" $limit]
