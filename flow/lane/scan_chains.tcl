# =============================================================================
# scan_chains.tcl
# Two lane scan chains stitched by location
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/5_place.odb
source flow/load.tcl

read_sdc flow/lane/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells -quiet $dont_use]

set chain_count 2

# -----------------------------------------------------------------------------
# Scan outputs off the tie
# -----------------------------------------------------------------------------
# The RTL ties scan_out low until the chains exist. The ports leave the tie
# net here, and the tie goes once nothing else uses it.
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        lappend tie_nets $net
    }
}
# Handles sort by address, which changes from run to run, so the nets go in
# order of name. Their order decides which ids the next new nets reuse.
foreach name [lsort -unique [lmap net $tie_nets { $net getName }]] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm }}]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        $net rename "scan_tie_low_[$net getId]"
        continue
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# Shift order
# -----------------------------------------------------------------------------
# The flops split by height into a south and a north chain of equal length.
# Each chain runs east and west in turn through bands of about six rows, and
# an even band count brings both ends back to the scan pins on the west edge.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
    error "only $flop_count scan flops"
}

set band_height [expr {round(6 * 3.78 * $dbu)}]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set span [expr {[lindex $members end 2] - [lindex $members 0 2]}]
    set bands [expr {max(2, 2 * round(double($span) / $band_height / 2))}]

    set order {}
    set count [llength $members]
    for {set band 0} {$band < $bands} {incr band} {
        set slice [lrange $members [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        set slice [lsort -integer -index 1 $slice]
        if {$band % 2} {
            set slice [lreverse $slice]
        }
        lappend order {*}[lmap entry $slice { lindex $entry 0 }]
    }
    lappend orders $order
}

# A chain must not end on the first stage of a synchronizer, whose capture
# would then be the scan output's. The last flop that is no such stage is
# moved to the end instead.
set first_stage {(^|\.)(stage1|release_n)(\$|\[|$)}
set checked {}
foreach order $orders {
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [regexp $first_stage [[lindex $order $tail] getName]]} {
        incr tail -1
    }
    set moved [lindex $order $tail]
    lappend checked [concat [lreplace $order $tail $tail] [list $moved]]
}
set orders $checked

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst [lindex $orders $chain] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $net
        }
    }

    # The port gets a buffer of its own beside the last flop.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $orders $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect [port_net $block "scan_out\[$chain\]"]
}
global_connect

# -----------------------------------------------------------------------------
# Chain list for the shift simulation
# -----------------------------------------------------------------------------
# The database escapes brackets that are part of a flat name. The list gives
# the names as the netlist's escaped identifiers spell them.
proc json_string {text} {
    set text [string map {\\\[ \[ \\\] \]} $text]
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells [join [lmap inst [lindex $orders $chain] { json_string [$inst getName] }] ",\n        "]
    lappend chains [join [list \
        "    \{" \
        "      \"name\": [json_string chain$chain]," \
        "      \"scan_in\": [json_string scan_in\[$chain\]]," \
        "      \"scan_out\": [json_string scan_out\[$chain\]]," \
        "      \"clock\": \"clk_core\"," \
        "      \"length\": [llength [lindex $orders $chain]]," \
        "      \"cells\": \[\n        $cells\n      \]," \
        "      \"lockups\": \[\]" \
        "    \}"] "\n"]
}
set json [open build/lane/scan_chains.json w]
puts $json "\{"
puts $json "  \"level\": \"lane\","
puts $json "  \"scan_enable\": \"scan_en\","
puts $json "  \"test_mode\": \"test_mode\","
puts $json "  \"chains\": \[\n[join $chains ",\n"]\n  \]"
puts $json "\}"
close $json

# -----------------------------------------------------------------------------
# Port buffers, repair and legal placement
# -----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the chip's wire ends
# on one known pin. This waits for the stitch, which gives scan_in its loads.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Each stitch adds a load to a flop's output, which can break its fanout.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

source flow/checks.tcl

# -----------------------------------------------------------------------------
# Report and write
# -----------------------------------------------------------------------------
set report [open build/lane/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]
    set length 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $report [format "chain%d  %5d flops  %8.0f um from first to last  ends on %s" \
        $chain [llength $order] [expr {double($length) / $dbu}] [[lindex $order end] getName]]
}
close $report
puts [exec cat build/lane/reports/scan_chains.txt]

write_verilog build/lane/scan.v
write_db build/lane/5_scan_chains.odb
