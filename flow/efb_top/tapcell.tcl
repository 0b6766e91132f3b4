# TAPS AND END CAPS
# Rows are cut around the partitions with a 1.08 um halo. Rows left narrower
# than 14 um (the vertical channel between the slices) are removed, because
# they would hold cells that no tap reaches.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08 \
  -row_min_width 14
