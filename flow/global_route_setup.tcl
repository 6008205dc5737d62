# Layer adjustments for global routing, set here rather than in the floorplan so that the
# placer's routability model keeps the platform's.
#
# With the platform's 0.25 on every layer, global routing filled M2 to 48% and M3 to 58% of
# their capacity and left M4 to M7 at 15 to 32% (run r06). Detailed routing then found 54,115
# violations after its first iteration, most of them end-of-line and spacing on M2 and M3
# beside the cells' M1 pins, and its second iteration was too slow to finish. Reserving more of
# M2 and M3 for pin access moves the longer connections of global routing up to M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
