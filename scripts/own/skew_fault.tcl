# =============================================================================
# skew_fault.tcl
# Lane database with one port register on the clock root
# =============================================================================
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# The lock register drives a lane output, so it is a port register.
set register [$block findInst {lock$_DFF_PN0_}]
set root     [$block findNet clk]
if {$register eq "NULL" || $root eq "NULL"} {
    puts "no lock register or clk net in $::env(GOOD_DB)"
    exit 1
}
set pin [$register findITerm CLK]
puts "moved [$register getName]/CLK from [[$pin getNet] getName] to clk"
$pin disconnect
$pin connect $root
write_db $::env(BAD_DB)
