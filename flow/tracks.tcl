# ======================================================================
# tracks.tcl
# Routing tracks on the standard-cell grid
# ======================================================================

# The platform's tracks use one pitch in both directions, which misses the
# 0.48 um site and the 0.42 um track grid of the rows (nine to a row). Every
# signal layer gets the cell grid instead.
set site_pitch  0.48
set track_pitch 0.42

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $site_pitch -y_offset 0.0 -y_pitch $track_pitch
}

# Supply layers, as the technology LEF gives them
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
