# Every routing layer keeps more of its tracks than the platform's quarter.
# The band under the macro columns is the only way east and west, on M2 and
# M4, and M3 and M5 are the only ways down the channels and the opening. At
# 0.25 on M3 the channels fell short by a track at the seam between their
# upper and lower macros (480 nets over 477 tracks in the fourth). The placer
# still sees the platform's figure.
set_global_routing_layer_adjustment M2-M5 0.15
