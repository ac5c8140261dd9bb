# The horizontal layers and M5 keep more of their tracks than the platform's
# quarter. The band under the macro columns is the only way east and west, on
# M2 and M4, and M5 is the only way over the macros. The placer still sees the
# platform's figure.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
