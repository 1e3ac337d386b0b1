# -----------------------------------------------------------------------------
# bump_rails_not_alternating.tcl  Second bump of the first row on VDD
# -----------------------------------------------------------------------------

# Expect: FAIL  bump map: bump_r0_c0 and its neighbour at 0,1 both carry VDD

regsub {bump_r0_c1,VSS,} $text(bumps) {bump_r0_c1,VDD,} text(bumps)
