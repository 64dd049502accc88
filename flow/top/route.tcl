# Global routing settings

# Reserve more of M2 and M3 for pin access in the band, and leave M7 nearly whole: over the
# lanes it is the only layer for the upper lanes' links and the north pins, and its power
# straps are already taken out of its capacity as obstructions.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
