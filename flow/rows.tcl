# Rows end at the macro halos, so no rail is left in a channel without a strap.
lassign $::env(MACRO_PLACE_HALO) halo_side halo_pin
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin
