# Before global routing
# In top-3 the detailed router's first pass left 23,084 violations, most of
# them on M2 (end-of-line keep-out, shorts) in the dense control logic at the
# stripe's west end, while the global route used only 22% of M2. Less
# capacity on M2 and M3, as in the lane, moves longer connections up to M4
# and above, where the stripe has room.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
