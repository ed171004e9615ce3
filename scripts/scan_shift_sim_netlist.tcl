# Netlist of a placed level

source flow/libraries.tcl
read_db $::env(NETLIST_ODB)

# Drop the cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            lappend physical $name
        }
    }
}
puts "netlist: [llength $physical] physical-only masters left out"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
