# Rows stop 0.4 um short of every macro. The end caps are the tap cell
# itself, so every row piece has a tap at each end, and the 12 um rows of the
# channels need no tap between them (rows of 14.3 um got none either).
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 10
