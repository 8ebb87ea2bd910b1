# =============================================================================
# density_fault.tcl
# Placed lane with a fifth of its core blocked
# =============================================================================
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

set top [expr {[$core yMin] + [$core dy] / 5}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $top
puts "blocked the south fifth of the core of $::env(GOOD_DB)"
write_db $::env(BAD_DB)
