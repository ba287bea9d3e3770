# LAYER RESERVE
# Over the sum banks only M6 runs east-west, and the grid's stacked vias from M5 to M8 take most of its
# tracks under each M8 strap. M6 and M7 carry no cell pins, and their blocked tracks are already out of
# the count, so they keep no reserve. The lower layers keep the platform's 25% for pin access.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
