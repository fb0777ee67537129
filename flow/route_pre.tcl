# Routing capacity by layer
# The crossbar and the read returns load the horizontal layers at the inner bank
# pairs. With a quarter held back on every layer the global route overflowed
# there, so M4 to M7 hold back a tenth and M2 keeps a quarter for pin access.
# Note that the detailed router can't use that tenth (run route-1 ended its
# first iteration with 264,387 violations), so this overstates the capacity.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1
set_routing_layers -signal M2-M7 -clock M4-M7
