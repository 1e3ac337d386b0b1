# -----------------------------------------------------------------------------
# bump_map_of_wider_die.tcl  Bump map left from a die one pitch wider
# -----------------------------------------------------------------------------

# Expect: FAIL  bump map: made for a die of

regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text(lef) -> width height
regsub {die [0-9.]+ x [0-9.]+ um} $text(bumps) [format "die %.3f x %.3f um" [expr {$width + 50.0}] $height] text(bumps)
