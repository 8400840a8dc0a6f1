# Placement rows

# Cut the rows a whole slice halo clear of the slices. The grid's TopMetal1
# straps stop short of the row that starts 2.52 um above a south slice, so that
# row's VSS rail had no via up along the slices, as the grid stage warned, and
# was fed along Metal1 from the straps in the channel and at the core edges.
# Narrowing the slices' grid halo did not move the straps. The VDD rail under
# the north slices had no via up along them either.
cut_rows -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
