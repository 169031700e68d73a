# Global routing layers and capacity
# The strips hold no M5 or M6 straps and the rails reach M7 by single via
# stacks, so the signal layers keep more of their tracks than the platform's
# flat 25% reserve; M2 and M3, crowded by pin access, keep the larger share.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
