# The data macros' pins face each other across gaps of 10 to 16 um, and some
# 590 nets leave the west gap southwards. With the platform's 25% of every
# layer held back, the router counts 488 tracks there, so the bank holds back
# 10% alone.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
