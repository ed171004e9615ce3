# Detailed routing
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/global_route.odb
read_guides $out/global_route.guide

# Route on the global router's guides
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $out/detail_route_drc.rpt \
    -droute_end_iter 64 -verbose 1

write_db $out/route.odb
