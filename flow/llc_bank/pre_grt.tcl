# Global routing keeps back a share of each gcell's tracks and rounds the rest
# down to whole tracks. A gcell holds about nine M6 and M7 tracks, six of them
# free on M7 beside the chip mesh's, so the platform's 0.25 keeps back three of
# nine on M6 and two of six on M7 (32 and 33% in the router's table). 0.15
# keeps back two and one, a quarter rounded down. The placer still sees the
# platform's figure.
set_global_routing_layer_adjustment M6-M7 0.15
