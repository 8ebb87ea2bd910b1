# =============================================================================
# pins.tcl
# Lane pins by interface on the west and east edges
# =============================================================================
set level      lane
set top        demod_lane
set checkpoint build/lane/1_floorplan.odb
source flow/load.tcl

# -----------------------------------------------------------------------------
# Pin groups
# -----------------------------------------------------------------------------
# Each group is matched against the port names, so that a port added to an
# interface lands with its group. The west groups run from south to north.
set west_groups {
    {^clk$ ^rst_n$}
    {^smp_}
    {^reg_}
    {^bist_}
    {^run$}
    {^lock$}
    {^idle$}
    {^scan_ ^test_mode$}
}
set east_groups {
    {^bit_}
}

proc ports_in_groups {groups names} {
    set found {}
    foreach patterns $groups {
        foreach name $names {
            foreach pattern $patterns {
                if {[regexp $pattern $name]} {
                    lappend found $name
                    break
                }
            }
        }
    }
    return $found
}

set port_names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set west_pins  [ports_in_groups $west_groups $port_names]
set east_pins  [ports_in_groups $east_groups $port_names]

set placed [concat $west_pins $east_pins]
set stray  [lmap name $port_names { expr {$name in $placed ? [continue] : $name} }]
if {[llength $stray]} {
    error "ports in no pin group: $stray"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set_io_pin_constraint -region left:*  -group -order -pin_names $west_pins
set_io_pin_constraint -region right:* -group -order -pin_names $east_pins
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.84

write_db build/lane/2_pins.odb
