# Copy of an ECO's routed database for extraction
# An ECO can keep a freed tie's old M1 via pad on a net of its own, and extraction stops on a wire that joins nothing
# (tmg_conn). The copy drops the wire of every one-pin net, which carries no signal; the final database keeps it.
set out $::env(OUT)
read_db $out/route.odb
set dropped {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbWire_destroy [$net getWire]
        lappend dropped [$net getName]
    }
}
puts "eco: extraction copy without the wires of [llength $dropped] one-pin nets: [join $dropped {, }]"
write_db $out/route_rc.odb
