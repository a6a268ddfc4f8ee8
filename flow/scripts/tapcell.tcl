# Taps and end caps

# Cut the rows round the macros by their halo, and tap every 25 um
# Sign-off wants every cell within 30 um of a tap along both wells, so a cell
# is at most 12.5 um from one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
