# Setup repair at the top's global route may spend more area for period than
# the default price allows. In b31 it stopped at -43.2 ps with the note that
# 1% of the period was worth 2.4% of area, and the routed database then read
# -95.4 ps, which the ECO's rounds could not mend without router markers in
# the strip beside the tag partition. The routed repair (eco_routed.tcl) uses
# the same price.
set_opt_config -area_per_period 20
