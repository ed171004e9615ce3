# PLL pins named in the top's exceptions with no path left under them
# LOCK and EN are cut from their nets, so the bounds that name them time nothing, and the PLL timing check must fail
# on each although it is named.
set case_pll [[ord::get_db_block] findInst u_pll]
foreach case_pin {LOCK EN} {
    [$case_pll findITerm $case_pin] disconnect
    puts "case: u_pll/$case_pin disconnected"
}
