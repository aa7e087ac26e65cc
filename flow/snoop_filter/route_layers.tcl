# Global routing capacity by layer
#
# Over the slices the abstract closes M2 to M5 and most of M6, so the top's horizontal wires crowd into
# the strips on M2, M4 and M6. At the platform's flat 0.25 the trial route of run top-p12 left 44,769
# tracks over capacity, every one of them on an edge with free tracks. M2 keeps a small reserve for pin
# access in the cell rows, and the other layers keep none.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3-M7 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
