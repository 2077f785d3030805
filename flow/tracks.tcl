# Routing tracks

# Put Metal1 to Metal5 on the cells' own grid (0.48 um sites, rows of nine
# 0.42 um tracks) in both directions, counted from the core origin, so
# that every cell pin lies on a track. The kit's own pitches miss that
# grid, which slows the router.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x_offset [expr {fmod(double([$core xMin]) / $dbu, 0.48)}]
set y_offset [expr {fmod(double([$core yMin]) / $dbu, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}

# Supply layers
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
