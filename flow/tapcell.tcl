source [file join [file dirname [info script]] util.tcl]

# Rows are cut around each macro by its halo, so no tap or cell stands in it.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::macro_halo -halo_width_y $::macro_halo
