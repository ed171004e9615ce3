# Port budget references of the top alone

# Read the top with the slice as its timing model, as the top's own sign-off does
source flow/libraries.tcl
read_db $::env(FLAT_TOP_ODB)
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
set sdc_mode $::env(FLAT_MODE)
source constraints/scu_top.sdc

# List the register of each clock that the port delays count from
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "flat: $clock port budgets count from $pin"
}
