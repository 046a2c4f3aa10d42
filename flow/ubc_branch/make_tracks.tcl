# Routing tracks

# Vertical tracks on the 0.48 um site grid and horizontal ones on the
# 0.42 um pitch that divides the 3.78 um row, where the cells' pins lie. The
# platform's own pitches miss that grid and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
