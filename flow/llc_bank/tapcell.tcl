# Rows stop 1 um short of every partition and macro. The narrowest row
# segments are in the 16.2 um channel of the near way, so each one is longer
# than 14 um and gets its taps.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
