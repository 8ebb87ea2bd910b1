# =============================================================================
# scan_flops.tcl
# Lane flops swapped for their scan twins
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/3_macros.odb
source flow/load.tcl

# The swap runs before the power grid, because cell swaps on this kit crash
# once the grid is built.
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net"
}

# -----------------------------------------------------------------------------
# Flops by query
# -----------------------------------------------------------------------------
# The memories are registers to the timer too, and stay as they are.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "the netlist holds no flops"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# A scan twin has other pins than its plain flop, so swapMaster refuses it.
# Each flop is rebuilt under its own name with its nets, and its scan enable
# joins scan_en.
set swapped 0
foreach inst $flops {
    set name   [$inst getName]
    set master [$inst getMaster]
    set scan_master [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
    if {$scan_master eq "NULL"} {
        error "flop $name ([$master getName]) has no scan twin"
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en

    # Until the chains are stitched after placement, each flop's scan input
    # takes its own output. That pulls no cells together and leaves no scan
    # input unconstrained.
    set output [[$scan_inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        error "flop $name drives nothing"
    }
    [$scan_inst findITerm SCD] connect $output
    incr swapped
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
# Synthesis ties the test enable of each inferred gate low. Every gate now
# takes scan_en, so shift clocks every flop.
set gates 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        continue
    }
    set net [$enable getNet]
    if {$net eq $scan_en} {
        continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
        error "clock gate [$inst getName] has a test enable that is neither tied low nor scan_en"
    }
    $enable disconnect
    $enable connect $scan_en
    incr gates
}

set report [open build/lane/reports/scan_flops.txt w]
puts $report [format "%-28s %8d" "flops swapped" $swapped]
puts $report [format "%-28s %8d" "gate test enables joined" $gates]
close $report
puts [exec cat build/lane/reports/scan_flops.txt]

write_db build/lane/3_scan_flops.odb
