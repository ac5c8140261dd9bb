# Rows stop 1 um short of every macro. The macro columns stand flush with the
# west and east edges and the register file in the open centre, so no row
# segment beside a macro is shorter than 14 um and each one gets its taps.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
