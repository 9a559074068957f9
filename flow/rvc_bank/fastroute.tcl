# Every SRAM net leaves its pin gap southwards on M3 and M5, and the gaps
# are sized for about 80% of those tracks. With the platform's 25% of every
# layer held back, the router would count fewer tracks than nets at the
# mouths, so the bank holds back 10% alone.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
