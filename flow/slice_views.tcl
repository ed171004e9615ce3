# Slice abstract and timing views
# Each corner is written in a session of its own, so that no view takes another corner's clock-to-output.
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc constraints/scu_slice.views.sdc

# Write the timing model at this session's corner
source flow/timing_model.tcl
write_level_model scu_slice $corner $out/scu_slice_$corner.lib 1

# Write the abstract once, from the slow session
# Every routing layer up to M6 is blocked over the whole block, apart from its pins.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/scu_slice.lef
}
