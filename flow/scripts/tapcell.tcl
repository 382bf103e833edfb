# Taps and endcaps, with the rows cut 1 um wider than the macro halo
# Global placement lets cells spill past the row ends, so the extra micron keeps them out of the halo itself.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [expr { $::env(MACRO_ROWS_HALO_X) + 1.0 }] \
  -halo_width_y [expr { $::env(MACRO_ROWS_HALO_Y) + 1.0 }]
