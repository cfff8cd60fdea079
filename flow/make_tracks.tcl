# ==========================================================================
# make_tracks.tcl : routing tracks on the standard cell grid
# ==========================================================================

make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
