# outline
export DIE_AREA = 0 0 100 80
export CORE_AREA = 0 0 100 80

# macros
export MACRO_PLACE_HALO = 1.0 1.0

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

include tests/cases/quad_scan.mk
