# Global routing preparation: layer adjustments (the share of each layer's tracks kept back)
# M2 and M3 carry the cells' pin access; the wires that global routing would put there go up to M4 to M7 instead.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
