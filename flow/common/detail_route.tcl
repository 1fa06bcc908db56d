# Detailed routing
source [file dirname [info script]]/open.tcl
open_checkpoint 6_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $build/reports/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/6_2_route.odb
