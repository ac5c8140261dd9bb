# placement
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
