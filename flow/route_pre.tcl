# Routing capacity by layer
# A quarter of every layer is held back, as the platform does. Run route-1
# held back only a tenth on M4 to M7, which the detailed router could not
# realize, so a global route is judged with the full quarter.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
