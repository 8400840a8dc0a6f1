# Routing tracks

# Tracks start at the slice origin on the cells' grid (0.48 um across, 0.42 um up),
# so a copy mirrored on a multiple of these pitches keeps them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# TopMetal1 tracks sit half a pitch in, so they are symmetric about the slice centre.
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
