# -----------------------------------------------------------------------------
# wtf_mirrored.tcl  u_wtf mirrored, so its pins face east
# -----------------------------------------------------------------------------

# Expect: FAIL  macro u_wtf

foreach inst [[block] getInsts] {
  if {[string match u_wtf* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}
