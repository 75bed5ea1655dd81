# Rows and taps

# Rows beside a macro keep a 1 um halo and must leave at least 14 um, because a shorter row
# gets no tap of its own.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.0 \
  -halo_width_y 0.54 \
  -row_min_width 14
