# Every row segment ends in a tap on both sides, and inside a row a tap stands every
# 2 * TAP_DISTANCE um, shifted by TAP_DISTANCE in alternate rows. Along a well, which two rows
# share, taps are then at most TAP_DISTANCE apart, so no cell is more than half of that from one.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
