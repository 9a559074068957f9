# Over the banks only M6 and M7 are the top's, and they carry long straight
# runs to the repeater pins: about 1,000 nets over each near bank, which
# converge on the three stretches of the repeater band. With the platform's
# 25% held back there, the router counted fewer M7 tracks than nets above
# the band (run top-repeaters-grt). The spine's layers keep the platform's
# share.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
