# The tree is balanced with M7's resistance. On M4 and M5, as the platform
# allows, global routing estimated the fiber input registers' clock about
# 90 ps later than that, and hold repair then took buffers for it.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
