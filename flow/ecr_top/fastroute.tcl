# Global routing resources of the top
#
# Rows keep a quarter of each layer for pin access, as the platform does. Over the engines the
# top has no pins and only the spine's M6 tracks and the gaps between the M7 straps, so the
# router may count on more of M6 and M7 there and in the channels.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
