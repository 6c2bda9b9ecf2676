# Routing tracks on the ASAP7 pitches

foreach {layer pitch_x offset_x pitch_y offset_y} {
  M1 0.036 0.009 0.036 0.009
  M3 0.036 0.009 0.036 0.009
  M4 0.036 0.009 0.048 0.012
  M5 0.048 0.012 0.048 0.012
  M6 0.048 0.012 0.064 0.016
  M7 0.064 0.016 0.064 0.016
  M8 0.080 0.116 0.080 0.116
  M9 0.080 0.116 0.080 0.116
} {
  make_tracks $layer -x_offset $offset_x -x_pitch $pitch_x -y_offset $offset_y -y_pitch $pitch_y
}

# M2 carries seven tracks per row, placed on the cells' pin grid, so each
# offset repeats once a row.
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
