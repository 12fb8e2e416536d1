# Global routing preparation: layer adjustments (the share of each layer's tracks kept back)
# M2 and M3 carry the cells' pin access; the wires that global routing would put there go up to M4 to M7 instead.
# Run r22 still had M2 and M3 at 39% and 35% use against 8% on M5 and 0.2% on M7, and its detailed router's first
# pass left most of its 31,317 violations on M2.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
