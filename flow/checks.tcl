# =============================================================================
# checks.tcl
# Stops a placed stage on loose constraints, macros or supplies
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# OpenSTA lists a forwarded clock's own output port as unconstrained, while
# its data is timed against it, so clock sources are taken out of the list.
if {![check_setup -verbose -no_clock -generated_clocks]} {
    error "unclocked registers or broken generated clocks"
}
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_lines [split [sta::redirect_string_end] "\n"]
set unconstrained {}
foreach line [lrange $endpoint_lines 1 end] {
    set name [string trim $line]
    if {$name ne "" && $name ni $clock_sources} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Every block lies fixed inside the die in R0 or MX and overlaps no other.
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "macro [$inst getName] has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] lies outside the die"
    }
    foreach other $macro_boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "macro [$inst getName] overlaps $name"
        }
    }
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
