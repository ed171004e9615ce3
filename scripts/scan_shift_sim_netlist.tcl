# Netlist of a placed level

source flow/libraries.tcl
read_db $::env(NETLIST_ODB)

# Drop cells without logic
set physical [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}]
puts "netlist: [llength $physical] physical-only masters removed"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
