# Routing tracks

# Put Metal1 to Metal5 on the cell grid
# The platform's tracks miss the cells' pins, so every signal layer takes the
# site pitch (0.48) across and a ninth of the row (0.42) up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Add the supply layer
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
