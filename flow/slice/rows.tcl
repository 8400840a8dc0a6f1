# Rows around the SRAMs

# Cut the rows under each SRAM and its 10 um halo; IHP needs no tap cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
