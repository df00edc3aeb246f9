# ==========================================================================
# tapcell.tcl : row cuts around macros, end caps and well taps
# ==========================================================================

# Taps stand 25 um apart, in a checkerboard, so every cell lies well within
# 30 um of a tap in each of its wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
