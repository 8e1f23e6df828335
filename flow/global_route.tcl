# Signals use M2 to M7 with a quarter of each layer's tracks held back. The tree stays
# on M4 and above, where its wire was estimated from M5.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
