# Every routing layer keeps nearly all of its tracks, not the platform's
# three quarters. At 0.15 four edges over the state register file stayed one
# track over, where the wires of its top pins meet the wires that pass it on
# M3 and M5. The detailed router finished the first routes at 0.15 in under
# a minute.
set_global_routing_layer_adjustment M2-M5 0.05
